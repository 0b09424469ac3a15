Corinna-ZC specification
========================

Corinna-ZC is one of the 32 depth-stencil cache slices of the render backend.
It takes 2x2 quads of 4x multisampled fragments from the rasterizer, runs the
depth and stencil tests against eight cached 8x8-pixel tiles, returns the
passed coverage to blending and moves tiles to and from L2 over an AXI4
master with 256-bit data. On hits it takes one quad, 16 samples, every cycle
of the 1.0 GHz core clock. Depth is 24 bits a sample and stencil 8 bits a
pixel, the formats of the Neon slides (What is Unified Memory?).

The block is one flat sign-off level, ``corinna_zc``, on ASAP7 with the
restricted cell list. Release 1.1 adds ``corinna_zc-compact``, the same
netlist on a smaller outline (section Compact outline). Ports, packets,
codes, record and L2 formats and the timing seen at the ports are in the
Corinna-ZC interface document. This note covers how the block is built and why it is
sized as it is.

Units
-----

=================  =================  ===========  ===================================================
unit               module             clock        work
=================  =================  ===========  ===================================================
input stage        ``input_stage``    core         2-entry registered skid buffer on the link (S0)
tag unit           ``tag_unit``       core         tile lookup, hazards, slot table, blocks, issue (S1)
test lanes (4)     ``test_lane``      core         one pixel position each, two macros, test and merge
result stage       ``result_stage``   core         8-entry result FIFO toward blending (S5)
fill and evict     ``fill_evict``     core         fill writes and write-back reads, crossing core side
fabric bridge      ``fabric_bridge``  fabric       crossing fabric side and the AXI4 engine
=================  =================  ===========  ===================================================

Macros, clock gates and synchronizers sit behind the wrappers
``record_ram``, ``overflow_ram``, ``clock_gate`` and ``sync_cell``.

Pipeline
--------

The core domain is one in-order pipeline. E0 is the edge that takes a packet
into S0, and cycle Sk is the cycle after edge E(k-1).

=====  ==============  ===================================================================
stage  edge            work
=====  ==============  ===================================================================
S0     E0              packet enters the skid buffer, kind is decoded
S1     E1              tag lookup of the packet at the head of S0 (8-way compare of the
                       24-bit tile address), every stall, bubble insertion, load of the
                       issue register (op, slot, quad, block, lane data, coverage, stencil
                       reference, 32-bit test state)
S2     E2              lanes drive the macro read addresses from the issue register, the
                       macros sample them at E2
S3     E3              read data, bypass, depth and stencil test and merge, with the S3
                       register driving the macro writes, which land at E4
S4     E4              copy of the S3 record for the second bypass, coverage to the result
                       stage
S5     E5              result FIFO write, ``blend_valid`` from a flop set at E5
=====  ==============  ===================================================================

Stages S2 to S4 never stall, because every macro access sits at a fixed
offset from S1 and the macros do not hold their read data. All stalls are
taken in S1, and a slot that S1 leaves empty stays empty down the pipeline.

The issue register carries one of six operations (``OP_NONE``, ``OP_QUAD``,
``OP_WRITE_RECORD``, ``OP_WRITE_OVERFLOW``, ``OP_READ_RECORD`` and
``OP_READ_OVERFLOW``). Fill writes, clear writes and write-back reads are
bubbles that S1 inserts ahead of new quads, so a stream of hits slows only
while a miss, clear or write-back is being served.

Same-pixel hazards
~~~~~~~~~~~~~~~~~~

The merged record of quad N must feed the next quad of the same pixel. With
the timing above:

- quad N+1 reads the macro before N is written and takes N's record from the
  S3 register
- quad N+2 reads at E4, the edge on which N lands, gets the old word and takes
  N's record from the S4 register
- quad N+3 and later read the macro after the write

Both bypasses compare the record address ``{slot, quad}`` of the lane and
forward the whole pixel, record word and overflow word together. The nearer
register wins. Matching on the record address rather than on the overflow
block keeps the live block field off the S3 loop, and it still forwards a
pixel whose block was taken by the quad ahead. The comparison covers every
record write in the S3 and S4 registers, ``OP_WRITE_RECORD`` included. Hits
never stall for a same-pixel hazard.

Configuration in the stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The state registers (``DEPTH_STATE``, ``STENCIL_STATE``, ``CLEAR_VALUE``) are
latched by the tag unit when their packet passes S1. Each quad carries a
32-bit snapshot of the test state down the pipeline, so configuration
applies in stream order without draining. A configuration packet takes one
S1 cycle and issues nothing. ``CLEAR``, ``FLUSH`` and
``SURFACE_BASE`` are commands and are described under tags and misses.

Results
~~~~~~~

The result stage holds an 8-entry FIFO. S1 issues a quad, or a flush marker,
only against a free entry after counting the results already in flight, so
a pause of ``blend_ready`` stops issue at S1 and never loses a result.
``blend_valid`` comes from a flop and is ANDed with the raw ``core_rst_n``
after it.

Memories
--------

========  ======================  ====================================================  ======================
macro     cell                    word                                                  address
========  ======================  ====================================================  ======================
record    ``fakeregfile_128x64``  ``depth_a``, ``depth_b``, ``stencil``, ``index_lo``,  ``{slot[2:0], quad}``
                                  ``expanded``
overflow  ``fakeregfile_64x64``   ``depth_c``, ``depth_d``, ``index_hi``                ``{block[1:0], quad}``
========  ======================  ====================================================  ======================

There is one macro of each kind in every lane.

Each lane holds the 16 pixels of its position in each of the 8 slots. An
overflow block covers one tile in all four lanes. Both macros are read and
written every cycle through their two ports. A read and a write of one
address at the same edge return the old word, which is what makes the S4
bypass necessary. Write masks are all ones, both clock pins are on
``core_clk``, and the wrappers carry our own behavioural models because the
kit's models have the wrong ports.

A pixel with at most two unique sample depths is compressed and lives in its
record word. A third unique depth sets ``expanded`` and puts ``depth_c``,
``depth_d`` and ``index_hi`` in the tile's overflow block. A pixel with no
covered sample keeps its record. The lanes report ``expanded_before`` and
``expanded_after`` of each pixel from their S3 registers in cycle S4.

Tags and misses
---------------

Each slot has a state, a 24-bit tile address, an LRU rank, a count of quads
in flight, an owned overflow block (valid and a 2-bit number) and a count of
expanded pixels (0 to 64).

================  ==========================================================================
state             meaning
================  ==========================================================================
INVALID           free
FILLING           read from L2 in progress, or clear writes not yet landed
VALID_CLEAN       same as L2
VALID_DIRTY       written since the fill
EVICTING          write-back sent or being read out, held with its block until the B response
================  ==========================================================================

A quad is in flight from the edge at which S1 issues it until it leaves S4.
Every rule below that asks for a slot or tile with no quad in flight counts
the quad that S1 issues at the same edge.

Hits
~~~~

A quad whose tile is VALID_CLEAN or VALID_DIRTY issues when a result entry is
free and, for a quad that can expand a pixel of a tile without a block, a
block is available under the promise rules below. S1 marks the tile
VALID_DIRTY when it issues a quad with any covered sample, even if no sample
passes.

Quads of a tile that is FILLING or EVICTING wait at S1. The tag compare
matches EVICTING slots too, so a quad of a tile that is being written back
waits for the B response and then misses.

Misses and fills
~~~~~~~~~~~~~~~~

A miss takes an INVALID slot, else the least recently used VALID_CLEAN slot
with no quad in flight (dropping its block), and starts a fill. If no slot
can be taken the quad waits. While the head of S0 waits for its own fill, the
tag unit also looks up the packet behind it and starts that quad's miss.

A fill needs a block promise before its read is issued. It reads the 16
record beats (ARID ``{0, slot}``) and writes them with ``OP_WRITE_RECORD``
bubbles. If any filled record has ``expanded`` set, the fill keeps its
promise as the tile's block, reads the 16 overflow beats (ARID ``{1, slot}``)
and writes them with ``OP_WRITE_OVERFLOW`` bubbles. Otherwise it gives the
promise back. R beats may interleave across IDs, so beats are counted per
ID. The slot becomes VALID_CLEAN once its last fill write has landed, three
cycles after that bubble is issued. The expanded count starts at the number
of filled records with ``expanded`` set.

A fill of a tile whose write-back has not had its B response waits for that
response, following the rule that a read overlapping a pending write waits
for it (Neon slides, Problem: Overlapping Objects Create Read/Write
Inconsistency). In the core this case is covered by the wait of quads on an
EVICTING tile. A core reset empties the tag unit, so a write-back whose W
beats were all sent but whose B response is still due is no longer seen
there. That case is covered by the fabric engine, which starts nothing new
until the transactions begun before the reset are complete, R beats and B
responses included.

Write-backs
~~~~~~~~~~~

A write-back is started for a packet that waits for a slot, one for each such
packet. When the quad at the head of S0 misses, or the look-ahead quad behind
it misses, or a ``CLEAR`` of an uncached tile arrives, and no slot is INVALID
or VALID_CLEAN without quads in flight, the tag unit starts the write-back of
the least recently used VALID_DIRTY slot with no quad in flight and outside
the tiles of the two packets in S0, as long as fewer write-backs are open
than packets wait. A write-back is open from its start until the tag unit has
seen its B response, which is exactly the time its slot is EVICTING, and the
write-back credit counts these already. Every open write-back frees a slot,
so the waiting packets need no more. The head and the look-ahead wait for
one slot when they name the same tile. Hits never start one. An early write-back of the
least recently used dirty tile would pick the tile that a stream visiting
all eight tiles in turn needs next, so every hit would become a miss. The
look-ahead lets the write-back start a cycle or more before the head needs
the slot. A flush, a surface change and a waiting block (see below) also
start write-backs. The write-back reads 16
record beats, plus 16 overflow beats when the tile owns a block, through
``OP_READ_*`` bubbles into the evict FIFO and sends one INCR burst of 16 or
32 beats with AWID ``{0, slot}``. The slot stays EVICTING, with its data and
its block, until the B response. It then becomes INVALID and its block is
free.

Up to ``max(1, BUFFER_BEATS/2)`` fills and as many write-backs are
outstanding on AXI. ``axi_rready`` is low only while the fill buffer is full.

Overflow blocks
~~~~~~~~~~~~~~~

Four blocks sit on a free list in the tag unit, which promises them before
anyone takes one:

- a tile without a block holds one promise from the issue of its first quad
  that can expand a pixel until it has no quad in flight
- a fill holds one from the issue of its read until it has seen its records
- S1 issues a quad that can expand a pixel, of a tile without a block or a
  promise, only when the free list is longer than the number of promises, so
  S3 never finds the list empty

Promises are granted one a cycle. In a cycle in which S1 issues a quad that
takes a new promise, no fill takes one.

A quad can expand a pixel only when depth writes are on and one of its
pixels is partly covered, or covered on all four samples with unequal
depths. In a pixel covered on all samples with one depth, the test compares
that depth with each stored depth, and stencil is per pixel, so every stored
depth passes or fails as a whole. The pixel then ends with its kept stored
depths and at most the one new depth, which is two at most. The input stage
decodes this from the link as the packet enters S0 and keeps the bit with
the packet, so the compare stays off the S1 decision. A quad that cannot
expand takes no promise, issues with the free list empty, and is not
counted as a block-less quad in S3 or S4 when a block is chosen. An
assertion in the tag unit checks that such a quad never makes a pixel
expanded.

A quad takes the tile's block when one of its pixels becomes expanded. The
tag unit commits the allocation and the change of the expanded count at E4,
from the lanes' S4 report. Until then it forwards the pending allocation, so
the S1 read address (``issue_block``) and the S3 live block (``s3_block``)
already name it. The allocation takes the first free block. A fill that takes
its block at the same edge takes the first free block other than that one.

A block returns to the free list when its tile's expanded count is zero and
the tile has no quad in flight, counting the quad at the head of S0 when it
belongs to the tile. Quads of the tile still in the pipeline behind the merge
that brought the count to zero therefore find the block still owned. When the
list is empty and a quad or fill waits for a promise, the tag unit writes back
the least recently used tile that owns a block and has no quad in flight. A
clean owner is dropped at once without a write-back, since L2 holds the same
tile.

Clear, flush and surface base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CLEAR`` waits like a fill for a pending write-back of its tile, and it also
waits while its tile is FILLING. Its tag compare matches FILLING and EVICTING
slots as a quad's does, so a tile never holds two slots and two write-backs of
one tile are never outstanding. It then takes the tile's slot when the tile is
cached, once its quads in flight have drained, or else a slot as for a miss.
It writes 16 ``OP_WRITE_RECORD`` bubbles of the clear record to all four lanes
(``depth_a = depth_b`` = clear depth, clear stencil, indices 0, ``expanded``
0), releases any block and sets the expanded count to zero. The slot is
FILLING while the writes are under way and becomes VALID_DIRTY when the last
one has landed. The clear gives no result.

``FLUSH`` waits at S1 until the packets ahead of it are issued. It starts
the write-back of every VALID_DIRTY slot once its quads have drained, drops
every VALID_CLEAN slot at once, lets fills finish and drops their slots, and
makes each EVICTING slot INVALID at its B response. When the last slot is
INVALID and the last B response has arrived, S1 issues the marker result,
which leaves in order behind every earlier result. Later packets wait at S1
until the flush is complete. From release 1.3 no fill or write-back
starts from the marker's issue until it has been delivered (section Flush
order ECO).

``SURFACE_BASE`` waits at S1 until every slot is INVALID and nothing is
outstanding on AXI. If slots are still valid it first does all that a flush
does, without the marker. The base then changes, and later quads use it.

Clocks, crossing and resets
---------------------------

``core_clk`` (1.0 GHz) clocks everything but the AXI side. ``fabric_clk``
(800 MHz, asynchronous) clocks the AXI engine, the write side of the fill
buffer and the read side of the evict buffer. The fill and evict buffers are
asynchronous FIFOs of ``BUFFER_BEATS`` 256-bit beats with Gray-coded
pointers, which also work for odd depths. Fill and write-back commands and B
completions cross in small FIFOs of the same kind. Every synchronizer is a
two-flop ``sync_cell``, and every crossing is bounded by ``set_max_delay
-ignore_clock_latency`` of 1.0 ns.

Each reset port is synchronized by a two-flop ``sync_cell`` into both
domains. Inside, every flop has a synchronous reset or none, and the internal
reset is asserted two or three cycles after the port, so the clocks must run
during reset. Every ready and valid output (``rast_ready``, ``blend_valid``,
``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_rready``,
``axi_bready``) is ANDed with its raw reset port after its flop. It falls as
soon as the port is asserted, and no port takes a transfer while the logic
behind it is in reset. That path has its own ``set_max_delay``.

Either reset clears both ends of every crossing FIFO. Each side reopens only
once both domains are out of reset as seen in its own domain, so the Gray
pointers never jump. The core ends of all four FIFOs and their register slices
run on the free-running ``core_clk``. The fabric ends sit behind the fabric
root gate, which is forced on while either reset is seen in the fabric domain
and while any FIFO end is not open. The fill and evict unit's root gate is
also forced on by a fabric reset seen in the core. A reset of one domain from
idle, with every root gate closed, so clears both ends. What a reset of one
domain does at the ports and in L2 is given in the interface document,
section Resets. In short:

- a core reset empties the cache without writing back, and the fabric engine
  finishes the bursts in flight with ``axi_wstrb`` at zero and drops the R
  beats and B responses of transactions begun before the reset
- a fabric reset keeps the tag state, hits go on, and once both domains are
  out of reset every fill and every unacknowledged write-back is replayed, the
  write-backs re-read from the macros

Test and power
--------------

Full scan uses ``SDFH`` flops, 16 chains stitched by placement, each within
one clock domain and none ending on the first stage of a synchronizer.
``scan_en`` drives a buffer tree. In ``scan_shift`` both clocks run at
100 MHz with ``scan_en`` at 1 while the chains shift. The scan shift
constraints time ``scan_en`` against both clocks with the 4 ns port budget,
so its change between shift and capture is checked at every scan enable and
clock gate test enable.

Each of the tag unit, the four lanes, the fill and evict unit, the result
stage and the fabric side has one root clock gate (``clock_gate`` around
``ICGx2``) near the root of its tree. The test enable comes from
``scan_en``. The enable comes from a flop on the free-running clock, because
a gate near the root sees the clock about one insertion delay early, and it
is forced on while the domain's reset is asserted so that gated flops see
their synchronous reset. The fabric side's gate and the fill and evict
unit's gate are forced on by the other domain's reset too, as described
under crossings. The input stage has no root gate. Its skid
registers load through leaf gates enabled by the link handshake, so the first
quad after idle is captured.

Idle power of the standard cells must stay under 15% of full load. Idle is
measured with both clocks running and no traffic after a flush. Full load is
the sustained hit workload, on the same netlist and parasitics.

Floorplan
---------

This is the floorplan of the 1.0 outline. The compact outline keeps the
columns, orientations and pin edges, and gives its band and grid their own
sizes (section Compact outline).

::

                         north  (core_clk, core_rst_n, scan)
  +------------------------------------------------------------------+
  |  lane 0 logic  |R0|R1|  lane 1 logic  lane 2 logic  |R2|R3| lane 3 |
  |                |O0|O1|                              |O2|O3|        |
  W  input stage,          S1 and S2 pipeline registers               E
  W  tag unit                                           result stage  E
  |     fill and evict, crossing buffers, fabric bridge, AXI engine   |
  +------------------------------------------------------------------+
                     south  (AXI, fabric_clk, fabric_rst_n)

- Each lane's record macro sits on top of its overflow macro, a column flush
  with the north edge. Lanes 0 and 1 share a back-to-back pair of columns
  centred at 0.3 of the width, lanes 2 and 3 another centred at 0.7.
- Lanes 0 and 2 are placed R0, pins facing west, lanes 1 and 3 MY, pins facing
  east, and each lane's logic lies on the pin side of its column.
- The link enters on the west. Its pixel fields fan out to the lanes through
  S1 and S2 registers placed along the way. Results leave on the east, and the
  AXI pins spread along the south edge with the data channels in the middle.
- The macro clock pins are taken off the macro tree and put on the register
  tree, ahead of the S3 registers. That helps the S3 read path and gives the
  macro inputs their 50 ps of hold.
- Signals route on M2 to M7. M8 and M9 carry only power. The grid has M1 and
  M2 rails, M5 to M7 straps and M8 and M9 straps, dense over the macro
  columns, fed at bump sites on M9 on a 40 um grid for each rail with the two
  rails offset by half a pitch.

Sizes and margins
-----------------

Outline
~~~~~~~

The outline is frozen, so that chip integration can plan around it. It was
sized on the frozen netlist (34,790 cells, 8,298 of them flops) at 54%
utilization and 1.5:1. Flops are counted at the area of their ``SDFH`` scan
twin, because the scan swap comes after sizing.

=============================================  ====================
item                                           size
=============================================  ====================
34,790 cells                                   5,134.8 um2
eight macros (4 x 280.9 + 4 x 234.1)           2,059.9 um2
total                                          7,194.7 um2
core at 54% utilization                        13,323.6 um2
core at 1.5:1, whole sites and rows            141.372 x 94.500 um
die, with a 1.08 um margin on each side        143.532 x 96.660 um
die area                                       13,873.8 um2
=============================================  ====================

The core width is rounded up to the 0.054 um site and the height to the
0.27 um row. The floorplan stage takes the die as fixed numbers and reports
the utilization that the netlist of the day reaches inside it, and the
floorplan check fails on any other die.

Placed size
~~~~~~~~~~~

The statement of work gives about 50,000 placed instances as an estimate. At
``BUFFER_BEATS`` 6, the top of its accepted range, synthesis gives 34,790
cells, and taps, the clock tree, scan buffers and repair bring the placed
block to about 43,000 (43,059 in the sign-off of runs/007). That is the
planned size. Nothing is added to reach the estimate and nothing is cut to
stay under it.

Macro columns and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane's pair of macros stacks to a column of 8.36 x 61.6 um flush with the
north edge of the core, which leaves a 32.9 um band below the columns for the
S1 and S2 registers, the result stage and the fill and evict unit. A
back-to-back pair of columns is 16.7 um wide. Centred at 0.3 and 0.7 of the
core width, the pairs span 35.1 to 51.8 um and 91.7 to 108.4 um, which leaves
three channels:

==============================  =========  ==================================
channel                         width      holds
==============================  =========  ==================================
west edge to first pair         34.0 um    input stage, tag unit, lane 0
between the pairs               39.9 um    lanes 1 and 2
second pair to east edge        34.0 um    lane 3, result stage
==============================  =========  ==================================

Every channel is wider than the 14 um minimum. These are the placed figures
of the frozen outline.

Pins per edge
~~~~~~~~~~~~~

=====  ====================================================  ======  =========  ============
edge   ports                                                 pins    length     M4/M5 tracks
=====  ====================================================  ======  =========  ============
west   ``rast_valid``, ``rast_data``, ``rast_ready``         442     96.7 um    2,010
east   ``blend_valid``, ``blend_data``, ``blend_ready``      34      96.7 um    2,010
south  AXI (AW 71, W 291, B 8, AR 71, R 265), ``fabric_*``   708     143.5 um   2,990
north  ``core_*``, ``scan_en``, ``scan_in``, ``scan_out``    35      143.5 um   2,990
=====  ====================================================  ======  =========  ============

Counting each AXI channel with its ready, the south edge takes 706 AXI pins,
one every four tracks at 48 nm, so one layer would suffice. The pins are
placed on M4 and M5 (476 and 743 pins in the final layout).

Decoupling
~~~~~~~~~~

At full load the block draws 90.6 mW at TT (runs/007). The register files
take 76.2 mW of it, and the standard cells 14.4 mW, of which 2.7 mW is the
clock tree and 6.8 mW the flops. The clock tree and the flops switch within
about 100 ps of the core clock edge, so each edge draws

  Q = (2.7 + 6.8) mW / (0.7 V x 1 GHz) = 13.6 pC

in that time. During those 100 ps the bumps and the grid deliver about the
average current of the standard cells (20.6 mA), that is 2.1 pC, which
leaves 11.5 pC to come from the capacitance between the rails near the flops.
With 10% of the supply (70 mV) allowed for that droop, the block would need

  C = 11.5 pC / 70 mV = 164 pF

The free rows after placement hold about 5,500 um2, which at the 19.3 fF/um2
of ``DECAPx10`` is about 100 pF if every gap were filled. We place 60 pF,
about 60% of the free area, and keep the rest for repair and ECO cells. The
rest of the 164 pF has to come from capacitance that this estimate does not
count: the quiet nodes of the logic (the extracted wires alone hold 52.6 pF),
the register files' own arrays, which their abstract does not show, and the
chip's decap and package. The static grid is not the limit, because its
effective resistance from the bumps (8.9 mV at 129 mA, about 0.07 ohm) would
carry 1 A within 70 mV. No dynamic drop analysis is run, so this sizing is an
estimate.

The decap goes where the current is drawn. The router stage runs a static
drop analysis of the slow corner and inserts the decap in the rows of the
worst drop, which lie along the register-file columns and the test lanes that
hold S3. A cell's capacitance is its gate capacitance, 0.103 fF a fin, taken
from the input capacitance of ``INVx1`` (six fins, 0.62 fF), so ``DECAPx10``
(60 fins) counts 6.2 fF. The kit's Liberty has no view of the decap cells, so
their gate leakage is not in the power figures.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A quad taken at E0 is issued at E1, written into the result FIFO at E5, and
``blend_valid`` rises from its flop at E5. The hit latency is therefore 5
cycles against the limit of 8. S1 issues one quad a cycle on hits, which
gives 1,000 quads per 1,000 cycles. A miss costs one cycle of bubble per fill
or write-back beat on top of its L2 latency, and the hits of other tiles go
on around it.

Result FIFO depth
~~~~~~~~~~~~~~~~~

An entry is reserved at E1 and freed at the edge on which blending takes the
result, E6 at the earliest. S1 sees the freed entry in the cycle after and
issues against it at E7. One entry therefore serves one quad every 6 cycles,
and full rate needs 6 entries. We keep 8, so that after a pause the FIFO never
runs empty while issue restarts.

S3 loop and macro read path
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The incoming depths are compared with the four stored depths in parallel (16
comparators a lane) and with each other in S2, and the index bits then select
one result bit, so the compares leave the serial path. Both paths must close
without SLVT flops and without x0.33 cells.

==============================  ============  ==============
step                            S3 loop (ps)  read path (ps)
==============================  ============  ==============
start (LVT scan flop at 8 fF)   106           \-
macro read (218 ps + 10% + 5%)  \-            251
record mux                      40            40
depth compares                  220           220
result select                   60            60
merge and unique-depth encode   250           250
setup                           40            40
sum                             716           861
with 5% derate on the logic     752           892
==============================  ============  ==============

Both are set against 970 ps (1,000 ps less 30 ps of setup uncertainty). The
read path is the tighter one, with 78 ps left before clock skew. With the
macro clock pins 50 ps ahead of the S3 registers it gets 128 ps. These
figures use the typical-only macro view and are estimates.

Block credits
~~~~~~~~~~~~~

With per-pixel depth from the rasterizer, a pixel holds at most the depths of
the primitives that cover it, and a third depth appears only where three
primitives meet inside one pixel. Such pixels are rare, so four blocks for
eight slots let half the cached tiles hold them. The compressed form rests on
this assumption.

With per-sample depths, a sloped primitive gives the four samples of a pixel
four depths, the first covered quad expands its tile, and four blocks serve
four tiles. A fifth tile's quads that can expand then wait in S1 while a block
owner is written back (32 beats, 40 cycles at 800 MHz), and its own expanded
fill of 32 beats takes another 40 cycles. The rasterizer walks one 4 KB page,
2x2 tiles, at a time (Neon slides, Problem: Page Crossings), and a walk that
stays within four tiles runs at full rate. One that moves to a new tile every
16 quads drops to about 16 quads in 96 cycles before L2 latency, one sixth of
full rate. The testbench measures both kinds of traffic.

Crossing buffer depth
~~~~~~~~~~~~~~~~~~~~~

``BUFFER_BEATS`` is the depth of each of the two crossing buffers, 2 to 6. The
plan was 4. The first synthesis gave 28,900 cells at 2 and 34,800 at 6, so we
set 6, the depth that comes nearest the estimate of about 50,000 placed
instances (runs/synthesis.rst). A beat holds its entry from the fabric write
until the writer sees the core's read pointer move past it. That takes about
2.5 ns to synchronize the write pointer, 1 ns to read, 3.1 ns to synchronize
the read pointer and 1.25 ns for the writer to use it, about 8 ns in all. A
stream at the fabric's full rate of 0.8 beats/ns therefore needs about 6.4
entries.

================  =================  ======================  =================  =====================
``BUFFER_BEATS``  cap on fills       stream rate (beats/ns)  16-beat part (ns)  flops in both buffers
================  =================  ======================  =================  =====================
2                 1                  0.25                    64                 1,024
4                 2                  0.5                     32                 2,048
6                 3                  0.75                    21                 3,072
================  =================  ======================  =================  =====================

The evict buffer behaves the same way toward ``axi_wdata``. The depth sets
how fast a miss is served, but not the hit throughput, because hits never
touch the crossing. The crossing caps fills as the table gives, but only the
head of S0 and the look-ahead quad start them, so no more than two are in
flight at any depth. A depth of 6 therefore raises the stream rate and lets a
third write-back overlap, but adds no third fill. Each beat of depth costs
512 scan flops and their read multiplexers, about 230 um2 of cells or 3% of
the outline at 54%. The stream rates and areas are estimates.

Cell list
~~~~~~~~~

The excluded set is derived by script from the installed Liberty files and
given to synthesis, placement, repair, the clock tree builder and every ECO.
It holds every cell of drive x0.33 or weaker (``xp33``, ``xp25``, ``xp2``),
every complex gate with a series stack of three or more transistors in either
network, found from its Liberty function (members of the AOI, OAI, AO and OA
families, the ``A2O1A1`` and ``O2A1O1`` families and the full adder among
them), and every SLVT flop, latch and clock gate. Flops and clock gates are
LVT or RVT. At most 35% of instances are SLVT, spent on the S3 loop and the
macro read path. A census of every netlist counts excluded cells and cells by
threshold voltage.

Compact outline
---------------

Release 1.1 adds a derivative, ``corinna_zc-compact``, that lays out the
same netlist on a die 15% smaller than that of release 1.0. Its clocks,
modes, port names and port budgets are those of ``corinna_zc``, and it is
built by ``make OUTLINE=compact`` and signed off under its own name beside
the 1.0 outline. The floorplan, pin positions, power grid and decap follow
the outline. Everything else in this note holds for both.

::

                         north  (core_clk, core_rst_n, scan)
  +----------------------------------------------------------+
  |  input stage, |R0|R1|  lanes 1 and 2, |R2|R3|  lane 3,   |
  W  lane 0,      |  |  |  S1 and S2      |  |  |  result    E
  W  tag unit     |O0|O1|  registers      |O2|O3|  stage,    E
  |               |  |  |                 |  |  |  fill and  |
  |               +--+--+                 +--+--+  evict     |
  |  crossing buffers, AXI engine, rest of the fabric bridge |
  +----------------------------------------------------------+
                   south  (AXI, fabric_clk, fabric_rst_n)

- The columns are those of 1.0, flush with the north edge of the core and
  centred at 0.3 and 0.7 of its width, with the same orientations.
- The band below the columns is 24.7 um high instead of 32.9 um. It is
  budgeted to the crossing buffers and the AXI engine, and the S1 and S2
  registers and the result stage go in the channels.
- The pins keep their edges and their order along each edge.

Die
~~~

The 1.0 outline was sized on the netlist at 54%, before any layout existed.
The derivative is sized on the 1.0 layout instead. With its clock tree,
repair cells and taps, that layout holds 7,869 um2 of cells and macros, 58.9%
of its 13,359.7 um2 core (``runs/009-release-1.0.rst``). A core that holds it
at about 70% still leaves room for the repair of later stages and for decap.

===================================================  =======================
item                                                 size
===================================================  =======================
cells and macros of the 1.0 layout                   7,869 um2
core at 70%                                          11,241 um2
die at 1.5:1 with a 1.08 um margin                   132.6 x 88.4 um
area goal, about 15% below 13,873.8 um2              at most 11,800 um2
largest core within the goal, whole rows and sites   320 rows, 2,420 sites
core                                                 130.680 x 86.400 um
die                                                  132.840 x 88.560 um
die area                                             11,764.3 um2
the 1.0 layout's cells and macros in this core       69.7%
===================================================  =======================

The die is exactly 1.5:1, and its core is a whole number of 0.27 um rows and
0.054 um sites. The area goal is fixed in the derivative's sign-off
configuration, and the locked limit of 13,880 um2 holds for both outlines.
The floorplan stage reads 63.7% on the frozen netlist (7,194.7 um2), and the
first compact layout ended its ECO stage at 7,953 um2, 70.4% of the core
(``runs/011-compact-floorplan.rst``). The released layout, with its spare
cells, places 43,170 cells at 70.3%, against 42,590 at 58.9% on the 1.0
outline (``runs/014-release-1.1.rst``).

Columns and channels
~~~~~~~~~~~~~~~~~~~~

The columns keep their 8.36 x 61.6 um size and stand flush with the north
edge of the 86.4 um core, which leaves a 24.7 um band below them. Centred at
0.3 and 0.7 of the 130.68 um core width, the pairs span 31.9 to 48.6 um and
84.2 to 100.9 um:

==============================  =========  ==================================
channel                         width      holds
==============================  =========  ==================================
west edge to first pair         30.8 um    input stage, lane 0, tag unit
between the pairs               35.6 um    lanes 1 and 2, S1 and S2 registers
second pair to east edge        30.8 um    lane 3, result stage, fill and
                                           evict, tag unit
==============================  =========  ==================================

Every channel is wider than the 14 um minimum.

Area by unit
~~~~~~~~~~~~

``make unit-area`` sums the cell area of a placement by unit. Registers,
clock gates and macros keep their unit in their names, and other logic takes
the unit of the registers it connects to, as in the placement picture. Cells
that repair added, whose names carry no unit, are counted apart. In the
placement of release 1.0 (the layout of ``runs/009-release-1.0.rst``):

===========================  ===========  =================
unit                         area (um2)   in the 1.0 band
===========================  ===========  =================
input stage                  428          35%
tag unit                     725          24%
lanes 0 to 3                 1,580        12%
result stage                 166          0%
fill and evict               124          0%
crossing buffers             1,640        78%
AXI engine                   219          92%
rest of the fabric bridge    287          97%
resets and top level         4            57%
repair, no unit              268          51%
taps                         67           24%
===========================  ===========  =================

The last column is the share of each unit that lies in the 32.9 um band
below the 1.0 columns. The crossing buffers are the fill and evict buffers,
820 um2 each with the logic that their registers take. Section Crossing
buffer depth estimated 230 um2 a beat of depth, 1,380 um2 for both at six
beats. The 1.0 placer put all of the fill buffer in the band, since it loads
from the AXI read data, and about half of the evict buffer, whose core side
lies beside the lanes that it reads.

Regions
~~~~~~~

==============================  ==========  ===========
region                          rows (um2)  70% (um2)
==============================  ==========  ===========
band below the columns          3,086       2,160
west edge to first pair         1,867       1,307
between the pairs               2,094       1,466
second pair to east edge        1,867       1,307
==============================  ==========  ===========

The band's rows end 1.08 um below the overflow macros, where the rows are
cut around them, and the channels run from there to the north edge of the
core. The crossing
buffers, the AXI engine and the rest of the bridge come to 2,146 um2, which
fills the band at 70%. The S1 and S2 registers and the result stage, which
the 1.0 floorplan drew above the bridge, therefore go in the channels. The
units that the channels take come to 3,295 um2 at placement, 57% of their
rows, with the input stage and lane 0 west (827 um2), lanes 1 and 2 between
the pairs (791 um2), lane 3, the result stage and the fill and evict unit
east (679 um2), and the tag unit and the repair cells (993 um2) in the room
that is left in each. The other 13% of the channel rows up to 70% is kept for
the clock tree and later repair, which added 302 um2 in the 1.0 layout.

The first compact placement keeps this split without a fence
(``runs/011-compact-floorplan.rst``). Its band holds 2,049 um2 of cells, 66%
of its rows. That is 74% of the bridge, with all of the fill buffer, 99% of
the rest of the bridge, 78% of the AXI engine and 39% of the evict buffer,
and beside it 196 um2 of the tag unit and 83 um2 of the input stage.

No fence over the band
~~~~~~~~~~~~~~~~~~~~~~

Two floorplans held the bridge in the band with an inclusive region from
1.08 to 131.76 um in x and 1.08 to 24.744 um in y. Both failed at global
route (``runs/011-compact-floorplan.rst``):

===============================================  =====  ===============  ===============
region holds                                     cells  nets across top  tracks across
===============================================  =====  ===============  ===============
every cell of the fabric bridge                  4,147  8,653            4,982
the four crossing FIFOs and the AXI engine       3,878  8,082            4,982
===============================================  =====  ===============  ===============

A region pulls the core-side ends of the crossing buffers into the band
with the rest, so every lane and tag signal that they take or give must cross
the band's top edge, against 4,982 tracks. Without a region the placer puts
most of the bridge in the band by itself and leaves the core-side ends next
to the lanes. That layout routed with no overflow and met timing at the
flow's own extraction (setup +10.8 ps, hold +12.3 ps). The compact outline
therefore has no fence, and ``make unit-area`` reports the share of each unit
in the band, to compare with the budget above.

Pin edges
~~~~~~~~~

=====  ====================================================  ======  =========  ============
edge   ports                                                 pins    length     M4/M5 tracks
=====  ====================================================  ======  =========  ============
west   ``rast_valid``, ``rast_data``, ``rast_ready``         442     88.6 um    1,845
east   ``blend_valid``, ``blend_data``, ``blend_ready``      34      88.6 um    1,845
south  AXI (AW 71, W 291, B 8, AR 71, R 265), ``fabric_*``   708     132.8 um   2,767
north  ``core_*``, ``scan_en``, ``scan_in``, ``scan_out``    35      132.8 um   2,767
=====  ====================================================  ======  =========  ============

The 442 link pins take one track in 4.2 on the west edge, and the 706 AXI
pins one in 3.9 on the south edge, at 48 nm. One layer a side still
suffices, and the pins stay on M4 on the west and east edges and on M5 on the
south and north edges.

Supply pins and grid
~~~~~~~~~~~~~~~~~~~~

The 1.0 LEF gives the bump sites of each rail's 40 um grid as the supply
pins, so the chip can step 1.0 slices only by whole bump pitches. On that
grid the smaller die would save no chip area, because 143.5 x 96.7 um and
132.8 x 88.6 um both take a 160 x 120 um slot. The derivative's supply pins
are therefore its whole M9 straps, and the chip may place it at any phase of
its two bump grids. Its static drop is judged at the worst phase.

The M1 and M2 rails, the M5 to M7 straps and the macro grid are those of
1.0. Only the M8 (horizontal) and M9 (vertical) straps change:

==================  ===================  ===================
M8 and M9 straps    1.0 outline          compact outline
==================  ===================  ===================
width               1.6 um               2.0 um
pitch per rail      8.0 um               6.4 um
gap between rails   2.4 um               1.2 um
first VDD strap     10.0 um from corner  10.0 um from corner
==================  ===================  ===================

The rails sit half a pitch apart. The tech LEF allows at most 2.0 um on M8
and M9 and asks for 1.0 um of spacing beside a wire over 1 um wide with a
parallel run over 1.8 um, so 2.0 um straps could go down to a 6.0 um pitch.
We keep 6.4 um, a 1.2 um gap, because 6.0 um gained only 0.12 points in the
estimate below and would leave the gaps at the bare minimum.

The grid stage estimates the static drop of each rail at every phase of the
bump grids on a 5 um step (64 phases), before any cell is placed. It gives the
register files 10.5 mW (record) and 8.5 mW (overflow), spreads 14.4 mW of
standard-cell power over the tap cells, and feeds each bump as a 20 um pad on
the M9 straps of its rail under it, as sign-off does. The estimates of the
worst phase (``runs/011-compact-floorplan.rst``):

==========================================  ==========================
compact die, grid                           worst phase
==========================================  ==========================
1.6 um at 8.0 um, the 1.0 straps            2.98% (VDD, phase 30, 10)
2.0 um at 6.0 um                            2.12%
2.0 um at 6.4 um (kept)                     2.24% (VDD, phase 30, 10)
2.0 um at 6.4 um, M7 core straps at 5.4 um  2.19%
==========================================  ==========================

A phase is the position of the first VDD bump from the die's lower left
corner, in x and y. On the kept grid the phases range from 1.80% to 2.24%,
and the worst VSS phase reads 2.05%. Denser M7 straps gained 0.05 points and
would take signal tracks on M7, so they were left out.

The estimate reads high. On the 1.0 grid and outline, at its own phase of
(10, 10), it gives VDD 2.23% and VSS 2.56% (``runs/011-compact-floorplan.rst``),
against sign-off's 1.27% and 1.66% in release 1.0
(``runs/009-release-1.0.rst``), so it reads 1.5 to 1.75 times sign-off. At the lower
ratio the kept grid's worst phase comes to at most about 1.5% at sign-off,
within the 2% limit, where the 1.0 straps would have come to 2.0% with no
margin left. This is the judgment at the grid stage, and the decap is
steered by the feed points of its worst phase, (30, 10).

The grid stage writes a feed-point file for every phase, and sign-off's drop
check ran at each phase on a 10 um step and at 5 um around the worst
(``runs/013-compact-signoff.rst``). Every phase passed. The worst is
(20, 30), where VSS reads 1.724%, because the VSS bumps at x = 0 have no
strap wholly under their pads and only three columns feed the rail. VDD is
worst at (30, 10), 1.705%. The sign-off configuration is fed at (20, 30). On
this grid the estimate reads 1.3 to 1.5 times sign-off, and it ranked the
VDD phases as sign-off does but not the VSS phases. All of these figures
rest on the register files' typical-only view and are estimates.

Decap
~~~~~

The derivative has the netlist and clocks of 1.0, so we take the charge of a
clock edge from section Decoupling: 11.5 pC from the capacitance near the
flops, which at 70 mV of droop asks for 164 pF. The smaller core holds less
decap. After the ECO stage of the first compact layout the core has
11,290.8 um2 less 7,953 um2 of cells and macros, about 3,340 um2 free, which
would hold about 64 pF of ``DECAPx10`` if every gap were filled. We place
38 pF, about 60% of that as in 1.0, and keep the rest for repair and ECO
cells. The released layout holds it in 14,243 cells of 2,203 um2
(``runs/014-release-1.1.rst``).

At 70 mV the 38 pF holds 2.7 pC of the 11.5 pC. The other 8.8 pC, about
126 pF, must come from capacitance that the estimate does not count (quiet
logic nodes, the wires and the register files' arrays) and from the chip's
decap and package. For the 1.0 outline that share is 7.3 pC, about 104 pF, so
the derivative asks 1.5 pC more of the chip on every core clock edge. No
dynamic drop analysis is run, so this is an estimate.

Spare cells
-----------

The compact outline carries spare cells, so that a late fix can be made in
metal alone. The 1.0 outline keeps its release netlist and has none.

Spares stand in islands. An island is placed at every point
(10 + 20 i, 10 + 20 j) um from the die's lower left corner that a row holds,
which gives 25 islands on the compact die, because the rows stop 1.08 um from
the register files and three points fall in the lane 2 and 3 column. Each
island holds the cells below, all from the restricted list and at RVT, where
their leakage is lowest:

==========================  =====  ==========================================
master                      count  use
==========================  =====  ==========================================
``NAND2x1_ASAP7_75t_R``     2      any logic, with the NOR2 and inverters
``NOR2x1_ASAP7_75t_R``      2
``INVx2_ASAP7_75t_R``       2
``AOI22x1_ASAP7_75t_R``     1      a two-input select or an and-or term
``OAI22x1_ASAP7_75t_R``     1
``XOR2x1_ASAP7_75t_R``      1      a compare or a polarity fix
``BUFx2_ASAP7_75t_R``       1      drive, or delay for a hold fix
``SDFHx1_ASAP7_75t_R``      2      a missed state bit, on a scan chain
``TIELOx1_ASAP7_75t_R``     1      ties every spare input of the island low
==========================  =====  ==========================================

That is 325 cells in all (250 gates, 50 flops, 25 tie cells) and 44.5 um2,
about 0.75% of the placed instances and 0.4% of the core. We sized it for
one or two small fixes in each region of the block, each of a few gates and
at most two flops. A larger change needs new masks anyway.

- Every register lies within 19.7 um of an island (``u_result.entry[128]``
  is the farthest). The floorplan check holds this to 23.7 um, half the
  diagonal of a 20 um cell plus the rows beside the dropped islands and the
  2 um that an island may stand off its point.
- Every spare input is tied to the island's ``TIELOx1``, and every spare
  output is left open. Only D of a spare flop is tied.
- The spare flops are ``SDFH`` flops. They go in during the scan stage,
  after its first global placement and before the stitching, so they are on
  the chains by location, with SE on the ``scan_en`` tree. A spare flop takes
  the clock of the nearest register's unit, from above any leaf gate: the
  output of the unit's root clock gate, or the clock port's net where the
  unit has no root gate (the input stage). So it hangs on the tree of the
  domain that it would serve, and stays quiet when that unit idles. It gets
  ``dont_touch`` only once the clock tree is built, because the tree builder
  stops at a held flop.
- The gates go in by a stage of their own after placement, and keep
  ``dont_touch`` so that repair leaves them alone.
- Every spare instance and tie net is named ``spare_x<i>y<j>_...`` (for
  example ``spare_x2y1_nand2_0`` and its tie net ``spare_x2y1_low``), so that
  the census and a later ECO find them by that prefix. The census counts them
  on a line of their own.

Fast grade
----------

Release 1.2 adds a speed grade, ``corinna_zc-fast``, with ``core_clk`` at
909 ps (1.1 GHz). It is the same RTL, synthesized at 909 ps, on the 1.0
outline with the 1.0 pins and supply pins, so a chip can take either grade
into the same slot. It is built by ``make GRADE=fast`` and signed off under
its own name. Everything else in this note holds for it too.

==============================  ======================  ======================
item                            1.0                     fast grade
==============================  ======================  ======================
``core_clk``                    1,000 ps                909 ps
``fabric_clk``, scan shift      1,250 ps, 10 ns         1,250 ps, 10 ns
crossing and reset bounds       1,000 ps                900 ps
rasterizer link budget          400 ps, 40%             400 ps, 44%
result port budget              450 ps, 45%             450 ps, 50%
port register skew limit        50 ps                   45.5 ps
==============================  ======================  ======================

- The port budgets are absolute, so the rasterizer and blending keep the
  same time and the block gives up the whole 91 ps on its side of each port.
- The crossings are bounded to one core period rounded down to 100 ps, so
  that a pointer's bits still arrive within one core period of each other.
- The constraints read the core period and the bound from the variables
  ``CORE_PERIOD_PS`` and ``CROSSING_BOUND_PS``, which each sign-off
  configuration's modes and the make files set.

Timing
~~~~~~

The read path of section S3 loop and macro read path comes to 892 ps, which
is 13 ps over the 879 ps that 909 ps leaves after the setup uncertainty, so
the grade needs the macro clock advance of 1.0 and faster logic in the S3
cone. Synthesis at 909 ps and the repair of the layout flow find the faster
logic, and the grade's settings add two things. Setup repair keeps 20 ps in
hand, which buys LVT and SLVT cells and larger sizes on the slow cones. Hold
repair is kept off the nets between the data input ports and their buffers,
because a hold buffer there delays the link compare behind the port as much
as the packet register that needed it. Flops and clock gates stay LVT or
RVT, since the cell list excludes every SLVT sequential cell.

The register files' clock keeps the 1.0 advance, and the RTL is unchanged.
The grade closes with +39.2 ps of setup at SS, the register files' read paths
into S3 at +46.3 ps, and 15.9% LVT and 8.9% SLVT in the final netlist.

Power and drop
~~~~~~~~~~~~~~

About 57.5 mW of the 90.6 mW of 1.0 scales with the clock, so the grade was
planned at about 96 mW. The grid stage estimates the drop at the 1.0 bumps
before placement, with the cells at 15.84 mW and the register files at 1.1
times their 1.0 power, and read 2.81% on the worse rail against 2.56% for
the same grid at 1.0 powers. That scales sign-off's 1.66% of 1.0 to about
1.83%, within the 2% limit, so the grid below M9 is the 1.0 grid. The decap
stays at 60 pF. The grade signs off at 96.5 mW and 1.24% and 1.77% of drop.

Spare cells
~~~~~~~~~~~

The grade carries spare islands by the rules of section Spare cells, on the
same 20 um grid: 32 islands and 416 cells, 64 of them flops on the chains.

Bench
~~~~~

The locked bench runs unchanged at 909 ps. Its reset reopen sweep covers
the 5 ns in which 1.0 and 1.25 ns clocks realign, and 909 ps and 1.25 ns
clocks realign every 10 ns (11 core to 8 fabric cycles). A bench top of the
grade's own sweeps both kinds of reset over the whole 10 ns with the same
bounds (``make GRADE=fast bench-reopen``).

Flush order ECO
---------------

Release 1.3 corrects the order of a flush marker and later AXI requests, as
the ECO ``flush_order``, on the released database of each of the three
configurations. The frozen RTL stays as it is, and make applies the patch in
``eco/flush_order`` to copies of it. Chip integration should take the views
of the ECO configurations, ``corinna_zc-eco``, ``corinna_zc-compact-eco`` and
``corinna_zc-fast-eco``.

Fault
~~~~~

The tag unit issues a flush's marker at S1 once every slot is INVALID
(``marker_issue``). The marker then waits in the result FIFO behind earlier
results until blending takes them, and in the released RTL a later packet
could start a fill (``head_miss``, ``behind_miss``) or a write-back
(``writeback_go``) from the next cycle. With ``blend_ready`` low, a quad to
an uncached tile behind a ``FLUSH`` sent its AR before the marker was
offered, and a ``CLEAR`` of a tile behind a ``FLUSH``, followed by clears of
eight uncached tiles, wrote the cleared tile back, so that L2 did not hold
the image of the packets before the ``FLUSH`` at the marker's offer. Both
break the ``FLUSH`` row of the interface document (section Where requests
meet).

Rule
~~~~

From ``marker_issue`` until no marker is left undelivered in the result
FIFO, the tag unit starts no fill and no write-back. Hits, settings and
clears that need no AXI transfer go on. The rule is one state bit,
``marker_wait`` in the tag unit:

- it is set by ``marker_issue``, and the set wins over the clear
- it is cleared once no result entry is reserved, which the result stage's
  gate enable register already holds (``reserved`` not zero after the last
  edge), and it is brought out as ``results_reserved``
- it clears on the core domain's synchronous reset
- it gates the fill and write-back credits as the tag unit sees them, so
  that a held start is the state that a spent credit already gives

Waiting until no entry is reserved is never earlier than the marker's
transfer, because the marker's own entry is reserved until blending takes
it. The bit runs on the tag unit's gated clock. A fill or write-back starts
only while a packet is at the head of S0, and the tag unit's clock runs
then, so a set is never missed. A clear that the stopped clock misses
leaves the bit set for one cycle after the clock starts again, which only
delays a start.

The cases that the rule was checked on:

- A quad to an uncached tile behind a ``FLUSH`` misses at once, and its fill
  waits until the results ahead of it, the marker included, have gone.
- ``CLEAR`` of a cached tile behind a ``FLUSH`` takes its slot with no AXI
  transfer. A later clear of an uncached tile that needs that slot waits,
  so the cleared tile reaches L2 only after the marker.
- Two flushes in a row: the second finds every slot INVALID unless clears
  came between, and any write-back that it needs waits for the first
  marker. Its own marker sets the bit again, and the set wins over a clear
  in the same cycle.
- ``SURFACE_BASE`` behind a ``FLUSH`` writes back nothing that the flush has
  not, and any write-back of a slot cleared in between waits for the marker.
- A core reset clears the bit together with the result FIFO, so the first
  miss after it is not held.
- Deadlock: the bit clears once blending has taken every reserved result,
  and S1 can always reach that point, because a head that waits for a fill
  or write-back issues no further result. A stall of ``blend_ready`` holds
  misses only as long as it holds results.

Hit throughput (1,000 quads in 1,000 cycles) and hit latency (5 cycles) are
unchanged. A miss right after a flush waits until the results ahead of it
drain, which takes at least the cycles of the marker's own way to the port.

Implementation
~~~~~~~~~~~~~~

The released netlists have no net for the fill credit: synthesis split it
into three terms that meet, with the head's packet kind, in one AND4. One of
the three, the one with the most setup slack in the released sign-off run,
is cut, and the write-back credit, which is one AND3, is cut on its input
with the most slack. Each cut passes a NAND2 and an inverter with the
flop's inverted output. The bit's next state is an AOI22 and a NOR2 of
``marker_issue`` (the D input of ``u_tag.issue_marker``), the result stage's
gate enable and the core reset.

==========================  ========================  ========================  ========================
item                        1.0 outline               compact outline           fast grade
==========================  ========================  ========================  ========================
cells                       8 new, on fill and decap  spare island x6y2         spare island x6y2
flop                        ``SDFHx1``, on chain 8    ``SDFHx1`` on its chain   ``SDFHx1`` on its chain
fill credit cut             ``_36539_`` input C       ``_36539_`` input A       ``_41204_`` input B
write-back credit cut       ``_41397_`` input A       ``_41397_`` input C       ``_41274_`` input A
nets with changed pins      16                        14                        14
layers rerouted             M2 to M5                  M2 to M5                  M2 to M5
==========================  ========================  ========================  ========================

- The compact and fast changes are metal-only: no cell is added, removed or
  moved, and the masks of M6 to M9 and the vias above M5 are those of the
  release. On the 1.0 outline the new cells take the nearest sites that
  held only fill or decap, and every other cell keeps its place.
- The changed nets are routed in a session of their own, with every other
  net held as special wiring, and are spliced into the released DEF, so the
  rest of the block keeps its wires.
- On the 1.0 outline the new flop is a scan flop, stitched into chain 8
  between ``u_tag.slot_tile[3]`` and ``slot_tile[2]``, 3.4 um away and on the
  same clock leaf, so the two shift paths see no clock skew. Its SE joins
  their ``scan_en`` leaf. That splits one chain net and adds a pin to one
  ``scan_en`` net, so 16 nets change there, and chain 8 holds 521 flops, as
  chain 1 does. The ECO writes its own chain file, which the views carry.

Bench
~~~~~

The ECO's bench patch adds a check to every run and six directed cases,
which run at the end of ``test=command`` (sign-off allows the bench twelve
runs) and alone as ``+test=NAME`` (``make eco-bench``). Between a
``FLUSH``'s acceptance and the transfer of its marker, an AR must name a
tile that a quad before the ``FLUSH`` named, an AW a tile of such a quad or
clear, and each pixel of a write-back a value that it held before the
``FLUSH``. At the marker's first offer L2 must equal the image of the
packets before that ``FLUSH``. The testbench notes, section Flush order,
give what the check cannot see.

=================================  ================================================================
case                               sequence, with ``blend_ready`` low
=================================  ================================================================
``flush_held_then_miss``           a quad, ``FLUSH``, a quad to an uncached tile, at the head and
                                   behind a hit
``flush_held_then_clears``         a quad to tile A, ``FLUSH``, ``CLEAR`` A, clears of eight
                                   uncached tiles
``two_flushes_held``               two ``FLUSH`` in a row, then misses or nine clears
``flush_held_then_surface_base``   ``FLUSH``, ``SURFACE_BASE``, misses on the new surface
``flush_held_then_block_owners``   ``FLUSH``, clears and quads until every block is owned, and a
                                   write-back of a block owner
``core_reset_with_flush_held``     a core reset while the marker waits, then a miss within 100
                                   cycles of the release
=================================  ================================================================

On the frozen RTL every case fails, and so do ``test=command`` and
``test=random`` with seed 11 of the standard runs. ``make eco-bench-frozen``
keeps the failures of the first two as the bad case of the check.

Cost
~~~~

A miss behind a flush waits from the marker's issue until blending has taken
every result that is reserved, the marker included. A flush with write-backs
issues its marker only after the last B response. In the run below blending
had emptied the result FIFO by then, so the wait was the marker's own way to
the port and its transfer. A marker that issues without write-backs can wait
behind up to seven results, which adds their transfers at the blending rate.

The wait is measured by ``test=flush_cost`` (seed 20, ``make
eco-flush-cost``). Six hot tiles take most quads, one quad in 50 misses on a
cold tile, a ``FLUSH`` follows every 200 to 400 quads, 40 in all, and blending
takes a result in half the cycles. The marker's issue does not show at the
ports, so each flush is timed from its last B response to the next AR. The
frozen RTL ran with the order check off (``+no_order_check``), which it would
otherwise fail at the first flush.

=====================================  ============  ==========
figure                                 patched RTL   frozen RTL
=====================================  ============  ==========
flushes timed                          40            40
last B to next AR, mean (cycles)       21.2          13.7
last B to next AR, longest (cycles)    24            14
cycles of the run                      50,381        49,924
quads per 1,000 cycles                 236           239
=====================================  ============  ==========

The rule therefore costs about 8 cycles a flush on the wait (10 at most) and
11 cycles a flush on the length of the run. Misses and the refills after each
flush hold both runs near 240 quads per 1,000 cycles, against the 500 that
blending allows, and the rule's share is 0.9% of the run at a flush every 300
quads, a rate far above a frame's. A frame has a few flushes, one at the end
of each surface, and at 60 Hz it lasts 16.7 million core cycles, so even 100
flushes lose about 1,100 cycles, under 0.01%. The cost does not matter at a
frame's flush rate.

Two pending flushes
~~~~~~~~~~~~~~~~~~~

The reference model's own L2 comparison at a marker's offer, which is older
than the ECO's check, keeps one image for every flush whose marker has not yet
been offered. That holds for two flushes in a row, but a quad or clear between
two pending flushes would leave the second judged against the first one's
image. The rule keeps the second marker from issuing while the first is due,
because the first marker issues only with every slot INVALID, so a quad behind
it misses and its fill waits until blending has taken the marker. It does not
keep the bench from taking the second ``FLUSH``, though. The tag unit pops the
first ``FLUSH`` from S0 when its marker issues, and the link then takes the
packet behind the waiting quad into the second entry of S0 a few cycles before
the marker can be offered, on the patched RTL as on the frozen one. A clear
behind the flush does not wait at all, because it takes an INVALID slot
without AXI. The model therefore fails a run that takes a ``FLUSH`` while
another is pending and a pixel has been written since. No standard run or
earlier case reaches that state, and the case ``flush_quad_flush_held`` (a
quad, ``FLUSH``, a quad to an uncached tile, ``FLUSH``) stops at this check on
both RTLs: it is the third bad case of ``make eco-bench-frozen``, and a
listed miss of ``make eco-bench`` on the patched RTL. The bench cannot judge
that sequence, since the locked model would need one image a flush.

Slot write-back ECO
-------------------

Release 1.5 makes the write-backs for waiting packets follow section
Write-backs, one for each packet, as the ECO ``slot_writeback``. It carries
the ``flush_order`` change too, and make applies both patches in
``eco/flush_order`` and ``eco/slot_writeback`` to copies of the frozen RTL.
The ECO configurations and the low-power derivative carry it. In the frozen
RTL the wish for a slot stays true while the first write-back is open, so one
waiting packet starts a write-back in every cycle with a credit, up to
``max(1, BUFFER_BEATS/2)``, and the extra tiles are lost from the cache with
no packet needing their slots.

Rule
~~~~

``slot_wanted`` counts the head's miss or clear of an uncached tile and the
look-ahead's miss, one packet each, or one for both when they name the same
tile (``entries_same`` of the lookup). It holds only while fewer write-backs
are open than that count: with one waiting packet only when none is open,
and with two while at most one is. The open write-backs are the fill and
evict unit's sum for its credit, the active write-backs, the registered
start and the registered B response, brought out as ``writebacks_open``. No
new state is added.

- Every open write-back ends with its slot INVALID, so a packet that waits
  behind one takes that slot or starts its own write-back once the count
  falls. The start can come later than before, but it always comes.
- A flush, a surface change and a waiting block start write-backs as
  before, and those count against the waiting packets too, since each frees
  a slot.
- A head and a look-ahead of different tiles still start their two
  write-backs back to back, without waiting for the first B response.
- Hit throughput (1,000 quads in 1,000 cycles) and hit latency (5 cycles)
  are unchanged, since the rule acts only on a cycle in which no slot is
  free.

Implementation
~~~~~~~~~~~~~~

The released netlists hold the credit's sum as the parities and majorities
of three groups of three bits and the start, and ``slot_wanted`` as one net
on the 1.0 and compact outlines. The change takes those nets, decides "none
open" and "at most one open" from them, and cuts the term of the write-back
that a flush or a waiting packet starts, so that the misses and the free
slot reach it through no more gates than before, or one or two more on the
fast grade.

==========================  ==========================  ==========================  ==========================
item                        1.0 outline                 compact outline             fast grade
==========================  ==========================  ==========================  ==========================
cells                       13 new, on fill and decap   13 spares in islands x6y3,  15 new, on fill and decap
                                                        x6y2, x6y1 and x5y3
cut                         ``_41406_`` input A2        ``_41406_`` input A2        ``_41277_`` A1 and A2,
                                                                                    ``_41279_`` A1
nets with changed pins      29                          32                          29
layers rerouted             M2 to M5                    M2 to M5                    M2 to M5
==========================  ==========================  ==========================  ==========================

- The compact change is metal-only, like its ``flush_order`` change. On the
  1.0 outline and the fast grade the new cells take the nearest sites that
  held only fill or decap, in LVT, and every other cell keeps its place.
- The fast grade's credit parities arrive late in its own synthesis, and
  the islands beside the cut hold too few free spares: mapped onto them, the
  change missed 909 ps by about 150 ps before routing. Its new cells sit
  beside the credit and the cut, and the grade's spares stay free.
- The inverter in front of ``_41406_`` on the 1.0 and compact outlines now
  gives the head's kind with another tile, so no cell is left without a
  load.

Bench
~~~~~

The ECO's bench patch adds four directed cases, which run at the end of
``test=command`` and alone as ``+test=NAME`` (``make eco-bench``). Each
starts from eight dirty tiles with nothing in flight and counts the AW
bursts and the tiles they write back, at B latencies of 0 to 105 fabric
cycles, and then checks that the other tiles are still cached.

=============================  ================================================  ==========
case                           waiting packets                                   AW
=============================  ================================================  ==========
``one_miss_one_writeback``     one quad to an uncached tile                      1, T0
``one_clear_one_writeback``    ``CLEAR`` of an uncached tile                     1, T0
``two_misses_two_writebacks``  quads to two uncached tiles, head and look-ahead  2, T0, T1
``same_tile_one_writeback``    two quads to one uncached tile                    1, T0
=============================  ================================================  ==========

On the RTL before the change every case fails, with three AW bursts for one
waiting packet and four for two (``make eco-bench-unmended``). The run
``test=hot_set_traffic`` (``make eco-hot-set``) streams 3,000 quads over
eight dirty tiles, one in 40 to a new tile, and compares the write-backs
with those of an eight-slot cache that writes back one tile for each miss.
The ECO's RTL matches it, 231 fills and 231 write-backs against 231, and the
RTL before the change makes 349 of each.

Low-power derivative
--------------------

``corinna_zc-lp`` is a derivative on the 1.0 outline that clocks each port of
a register file only in the cycles that use it. Its RTL is the ECO's, the
frozen RTL with the ``flush_order`` and ``slot_writeback`` patches, with one
more patch on top, which make applies to copies after the ECO's patches. No rule below
stalls S1, so a hit still takes 5 cycles from E0 to ``blend_valid`` and S1
still issues one quad a cycle.

At full load the register files draw 76.2 mW of the block's 90.6 mW in the
release 1.3 sign-off of ``corinna_zc-eco``: 32.0 mW stated for the macros,
43.0 mW on their sixteen clock pins, 1.0 mW of leakage and 0.1 mW on their
other pins (``runs/024-lp-power-baseline.rst``). Their Liberty view charges each clock pin 1.345 pJ a transition
whatever the port enables, about 2.7 mW for a pin clocked in every cycle at
1.0 GHz. In the release all four clock pins of a lane's two macros sit on the
lane clock, which runs while any quad is in S1 to S4. With per-pixel depth
almost no tile owns a block, and the sustained hit workload then clocks no
overflow port at all, which saves about 21.5 mW at full load. The
derivative's sign-off run gives 67.5 mW on the workload's load window, with
19.9 mW on the clock pins (``runs/028-lp-signoff.rst``). Where the tiles
own blocks, as in the expand run's owner-hit window, each overflow file is
read at 60% of the edges and the derivative draws 76.4 mW against 91.6 mW
(``runs/027-owner-hit-window-power.rst``). These figures rest on the
typical-only view.

Register-file clocks
~~~~~~~~~~~~~~~~~~~~

Each memory wrapper holds two ``clock_gate`` cells behind the lane's root
gate, one for the read clock and one for the write clock:

==============  =================================  ======================================  =================  ==========
macro port      gate                               enable                                  register           edge
==============  =================================  ======================================  =================  ==========
record read     ``u_record_ram.u_read_gate``       ``OP_QUAD`` or ``OP_READ_RECORD``       issue register     E2
overflow read   ``u_overflow_ram.u_read_gate``     ``OP_READ_OVERFLOW``, or ``OP_QUAD``    issue register     E2
                                                   with ``issue_overflow_read``
record write    ``u_record_ram.u_write_gate``      ``s3_record_write``                     S3 register        E4
overflow write  ``u_overflow_ram.u_write_gate``    ``s3_overflow_write``                   S3 register        E4
==============  =================================  ======================================  =================  ==========

Each enable also drives the macro's ``ren_in`` or ``wen_in``, as in the
release. It comes from a register that is loaded at the edge before the one
it clocks: the read enables from the issue register in the tag unit, through
a decode of the op and one bit, and the write enables straight from the
lane's S3 register. Each therefore has the whole cycle less its route to the
lane and the gate's setup. That setup is taken at the gate's clock pin,
which sits on the macro clock branch ahead of the lane's registers (section
Floorplan), where the read addresses are already timed.

The test enable of every gate is ``scan_en``, as at the root gates. In scan
shift the gates are open and the macros see every shift edge, with the
enables that the chains hold, as they did on the lane clock. In capture the
gates follow their enables. An assertion in every clock gate of the
derivative, ``clock_stopped``, stops a simulation when a gate passes a clock
edge while its enable and its test enable are both low. It is left out of
synthesis.

The clock tree step that hangs the macro clock pins on a branch of their own
hangs the gates' clock pins there instead, so that no gate is bypassed. Each
of the sixteen macro clock pins must keep at least the lead over its lane's
registers that it has on the 1.0 layout. After the tree is built, each
lane's root gate becomes an ``ICGx8DC``, a ``BUFx12f`` beside each register
file drives its two gates (``ICGx8DC``, 2 um from the pins), and the lane's
register tree moves behind a ``BUFx12f`` beside the root gate. The register
files stay two stages below the root gate and the registers gain one, so
every pin leads by more than on the 1.0 layout, by at least 23.1 ps at SS
and 13.1 ps at FF after routing (``runs/025-lp-register-file-clocks.rst``).
The lanes' registers are then clocked up to 12 ps later than on the 1.0
layout, which the ECO stage allows for in the hold of ``scan_en`` in scan
shift (``runs/028-lp-signoff.rst``).

Read data between reads
~~~~~~~~~~~~~~~~~~~~~~~

A stopped read clock leaves ``rdata_out`` holding the last word read. We take
this from the kit's views of both macros:

- The Liberty view gives ``rdata_out`` one arc, ``rising_edge`` from ``rclk``
  (218 ps), with no arc from ``ren_in``, no function and no three-state
  condition. The output changes only after a read clock edge.
- The kit's Verilog model has other ports than the Liberty view and the LEF
  (one ``clk``, with ``ce_in``, ``we_in`` and ``addr_in``). It assigns
  ``rd_out`` only at a clock edge, the addressed word with ``ce_in`` high and
  an unknown word with it low.
- Our own models behind the wrappers do the same with ``ren_in``.

With a running clock and the read enable low the models give an unknown
word, and with a stopped clock they hold the last one. Neither view states
that the output holds, and the production memories must confirm it. The
design does not rely on it. S3 takes a record word only for ``OP_QUAD`` and
``OP_READ_RECORD``, which always clock the record read port, and an overflow
word only for an expanded pixel of a quad or for ``OP_READ_OVERFLOW``. The
rules below make sure that the macro was read at the edge before, unless a
bypass gives the word.

An assertion in every lane, ``overflow_word_read``, stops a simulation when
S3 takes the overflow macro's output for an expanded pixel or a write-back
read and no overflow read was enabled at the last edge. It is left out of
synthesis. With the S4 term of the rule below removed, ``test=expand`` stops
at it (``make lp-bench-bad``).

Overflow reads
~~~~~~~~~~~~~~

The issue register carries one more bit, ``issue_overflow_read``. S1 sets it
for a quad when either of these holds, and clears it otherwise:

- the quad's tile owns a block (``slot_owned``)
- the quad in S4 is a quad of the same slot without a block that can expand a
  pixel (``stage4_blockless``), which takes its block at the edge on which
  this quad issues

Bubbles and clear writes load the bit as 0, and it has no reset. The lanes
read the overflow file on ``OP_READ_OVERFLOW`` and on ``OP_QUAD`` with the
bit set. The two terms are those that already select ``issue_block``, so the
bit is set exactly when the read address names a block.

A quad uses a pixel's overflow word only when the record word in S3 has
``expanded`` set, and then it uses it whether or not it covers the pixel,
because an uncovered pixel is re-encoded too and its index bits give
``expanded_after``, which the tag unit counts. When that record comes from the
S3 or S4 bypass, the overflow word comes with it, because a quad that writes
an expanded record writes its overflow word at the same edge, and both
bypasses compare slot and quad. When the record comes from the macro, the
write that expanded the pixel landed no later than the quad's issue edge E1,
since a write at the read edge E2 returns the old word. That write was either
a fill's, and the tile has owned its block since the end of the fill's record
part, or a quad's. A quad of a tile that owns a block leaves it owned. A quad
of a tile without one commits its block at its own E4, which the table places
against Q's edges.

In the table, P is a quad of tile T, which has no block, and P gives pixel
p a third depth. Q is a later quad of T at the same quad position, so it
holds p. The distance is the number of core edges from P's issue edge to
Q's, and all edges are Q's.

=========  ====================  ==========================  ==================
distance   P takes the block at  Q's overflow word for p     bit of Q
=========  ====================  ==========================  ==================
1          E3                    S3 bypass                   0
2          E2, Q's read edge     S4 bypass                   0
3          E1, Q's issue edge    macro                       1, by the S4 term
4 or more  before E1             macro                       1, by ownership
=========  ====================  ==========================  ==================

A tile without a block has no expanded pixel, so at distances 1 and 2 the
pixels of Q that P did not expand are compressed and need no word. A tile
keeps its block while it has an expanded pixel and while any of its quads is
in flight or at the head of S0, so the owner that S1 sees still owns the
block at E2. A set bit with a word that is not used costs a read and nothing
else.

Hazards
~~~~~~~

Each hazard has a name for its directed case. Edges are those of Q, the
quad under test. The bit column gives the value that S1 loads. Where it says
required, a 0 is a fault that the lanes' assertion reports and that can
change Q's result. Elsewhere the other value would also be correct, and a 1
only costs a read.

.. list-table::
   :header-rows: 1
   :widths: 18 42 10 30

   * - hazard
     - sequence and cycle
     - bit of Q
     - reason
   * - ``take_distance_1``
     - P, a quad of T without a block, gives pixel p a third depth. Q, at
       P's quad position, issues one edge after P. P takes the block at
       E3.
     - 0
     - Q reads before P's write. The S3 bypass gives p's record and
       overflow word.
   * - ``take_distance_2``
     - As above, with Q two edges after P. P takes the block at E2, Q's
       read edge, and the macro gives the old word.
     - 0
     - The S4 bypass gives both words.
   * - ``take_distance_3``
     - As above, with Q three edges after P. P is in S4 during Q's S1 cycle
       and takes the block at E1.
     - 1, required
     - P's write has landed when Q reads at E2, and P has left S4 before Q
       reaches S3, so only the macro holds the word. ``slot_owned`` is
       still clear in Q's S1 cycle, and the S4 term sets the bit.
   * - ``take_distance_4``
     - As above, with Q four or more edges after P.
     - 1, required
     - T owns the block in Q's S1 cycle.
   * - ``take_other_quad``
     - As the first three, with Q at another quad position of T, whose
       pixels P does not hold.
     - as at the same distance
     - Q's pixels are compressed, so no word is used. At distance 3 the
       read is made for nothing.
   * - ``take_without_expansion``
     - P in S4 is a quad of T without a block that can expand and expands
       nothing. Q issues at E1, three edges after P.
     - 1
     - The S4 term does not wait for P's result. T takes no block and Q's
       pixels are compressed.
   * - ``two_takers``
     - P1 and P2, quads of T without a block, issue on consecutive edges
       and expand pixels at different positions. P1 takes the block at its
       E4, and P2 writes into it through the forwarded ``s3_block`` and takes
       none. Q, at P2's quad position, issues three edges after P2.
     - 1, required
     - P2's write has landed before Q's read and no bypass holds it. The bit
       comes from T's ownership, taken by P1, since P2 never counts as a
       quad without a block in S4.
   * - ``owner_cannot_expand``
     - T owns a block and has an expanded pixel at Q's quad position, which
       Q may leave uncovered. Q cannot
       expand a pixel (depth writes off, or one depth on every fully covered
       pixel).
     - 1, required
     - Q keeps or compresses the pixel and needs its depths c and d and its
       index bits. The bit does not depend on the kind of quad.
   * - ``return_under_quads``
     - Quad M brings T's expanded count to zero, and quads of T follow M at
       distances 1 to 3.
     - 1
     - The block stays while a quad of T is in flight or at the head of S0.
       Every pixel is compressed once M has merged, and for M's pixel the
       bypasses give M's compressed record.
   * - ``return_edge``
     - T's block returns at edge R, when T's count is zero, no quad of T is
       in flight and the head of S0 is not a quad of T. No quad of T issues
       at R. Q issues at R+1 or later.
     - 0
     - Every pixel of T is compressed and every write of T has landed.
   * - ``retake_after_return``
     - After ``return_edge``, a quad of T expands a pixel again and takes
       the first free block, which may be another one. Q follows at
       distances 1 to 4.
     - as in the first four rows
     - ``issue_block`` names the new block, through the S4 term at
       distance 3 and through ``slot_block`` later.
   * - ``writeback_read``
     - The ``OP_READ_OVERFLOW`` bubbles of a 32-beat write-back of T read
       its block at their E2, and again in a replay after a fabric reset.
     - 0, not used
     - The op alone enables the read. T is EVICTING and keeps its block
       until the B response, and no quad of T is in flight or issues, so no
       bypass or write meets the reads. A write-back that starts at the edge
       on which T's block returns is 16 beats and reads no overflow word.
   * - ``expanded_fill``
     - A fill of T whose records hold an expanded pixel. T owns its block
       from the end of the record part, the 16 ``OP_WRITE_OVERFLOW`` bubbles
       follow, and T becomes VALID_CLEAN at the edge on which the last one
       lands. Q, the first quad of T at an expanded pixel, issues one edge
       later at the earliest.
     - 1, required
     - Only the macro holds the filled overflow words. The fill's bubbles
       carry 0 and read nothing. A fill of a compressed tile gives its
       promise back, and its quads carry 0.
   * - ``clear_of_owner``
     - ``CLEAR`` of T while T owns a block. The clear starts only with no
       quad of T in flight, drops the block at its start edge and writes 16
       compressed records. T is FILLING until the last one lands, and Q
       issues after that.
     - 0
     - Every record of T is compressed. The clear writes carry 0 and read
       nothing. If T takes its old block again, the block still holds T's
       words at the pixels that the clear compressed, and Q's bit is set
       for a word that it does not use.
   * - ``core_reset``
     - The core reset is asserted with quads of owner tiles and of tiles
       without a block in S1 to S4. At the first edge with the internal
       reset, the op of the issue register, the lanes' S2 op, their S3 and
       S4 write flags, the slot states and ``slot_owned`` clear. A write
       enabled by the S3 register still lands at that edge, as in the
       release. Q is the first quad of a tile after the release.
     - by the rule
     - Every slot is INVALID after the reset, so Q's tile was filled or
       cleared first and holds an expanded record only with a kept block.
       The bit has no reset and is read only with ``OP_QUAD``. The macros
       keep their words and their last read word, which is unknown after
       power-up and never used.
   * - ``fabric_reset``
     - The fabric reset is asserted with quads of owner tiles in flight, a
       fill of an expanded tile in its record or overflow part, and a
       32-beat write-back waiting for its B response.
     - by the rule
     - The tag state stays and hits go on, so the rows above hold
       unchanged. A fill in its record part starts again and decides again
       whether to keep a block. One in its overflow part asks for its
       overflow beats again and writes them into the block that it kept.
       T's quads wait while T is FILLING. The write-back is read again as
       in ``writeback_read``.

Bench
~~~~~

The derivative's bench patch adds a directed case for each hazard above,
under its name. The cases run at the end of ``test=expand``, which carries
them into sign-off, and alone as ``+case=NAME`` (``make lp-cases``), because
``core_reset`` and ``fabric_reset`` are also names of standard runs. Before
Q each case reads an owner's block at Q's quad position, so that a read that
Q skips leaves another tile's word on the macro outputs. Hits of a tile
without a block that cannot expand a pixel issue one an edge and set the
distance from P to Q. A wrong word then shows in Q's result, in a
write-back or in L2 at the next flush.

``make lp-cases-bad`` runs every case on eight copies of the derivative's
RTL, each with one wrong rule, once with the lanes' assertion and once with
``+no_assertions``, which leaves the bench's own checks to judge alone. Each
run must fail or pass as ``tests/cases/lp_hazards_bad/expected_misses.txt``
lists it, and every case must fail on some rule with the bench's checks
alone.

Protocol models
---------------

The tag, fill and evict protocol was model-checked in Murphi before its RTL,
with one model of the messages and one of the S1 to S4 pipeline, both in
``model/``. ``make model`` runs them. Both use the idea of a current copy
instead of depth values: every copy of a tile or pixel records whether it
holds the last write, and a new write marks every other copy old, so a lost
write shows as an old copy being read or left in L2.

Messages model
~~~~~~~~~~~~~~

``messages.m`` has 2 slots, 3 tiles and 1 overflow block, an L2 of three
tiles, the per-ID read and write engines of the fabric side, the flush markers
in the result FIFO, and both resets. A quad is one step that reads and writes
its whole tile. A quad that can expand a pixel leaves the tile expanded or
compressed and needs the tile's block or a free one. A quad that cannot expand
keeps the tile's expanded flag and block. A dirty tile is written back for a
slot only while a packet waits for one, which is the miss of the head quad,
the miss of the quad behind a waiting head, or a clear of an uncached tile. It
checks:

- a quad and every cached tile hold the last write, and so does L2 when a
  flush completes
- no fill is under way while a write-back of its tile is unacknowledged
- a tile lives in at most one slot besides an evicting one
- blocks owned and promised never exceed the free list
- an R beat, B response or engine request that its state does not expect is
  an error
- no fill or write-back request is under way for the core while a flush
  marker is in the result FIFO, and no later write has reached L2 when a
  marker is offered
- from every state reached after the last reset, a flush can still complete
  and blending can take its marker

What it leaves out: the pipeline and its timing (the pipeline model covers
them), LRU order (any eligible victim is taken, which includes the LRU one),
``SURFACE_BASE`` (a flush followed by a change with nothing in flight),
configuration, the beats within a burst (a 16-beat part is one beat), the
crossing FIFOs (a request or beat crosses in one step, and a reset drops what
has not crossed) and error responses. The check for progress only looks at
states after the last reset, because a reset would otherwise mend a hang.

The kind of the head quad is chosen when it issues. A waiting head of a tile
without a block therefore counts as waiting for a block whatever its kind,
which lets the model write back more block owners than the tag unit does. The
quad behind the head may name any uncached tile, so a write-back for its miss
can start whenever the head waits and no slot is free.

It found no fault in the protocol as specified. To make sure that it can
find one, we ran it with single rules removed. Each of these versions failed
within a second:

- without the engine's wait for transactions begun before a core reset, a
  new fill reused an ID whose read was still outstanding
- with 16-beat write-backs of expanded tiles, L2 lost the overflow words
- without the replay of write-backs after a fabric reset, a flush could never
  complete
- without the write-back for a packet that waits for a slot, a quad missed
  with both slots dirty and the model deadlocked

What we decided while writing it:

- a clear waits while its tile is FILLING
- a clean block owner is dropped, not written back
- the core's own wait of a fill behind a write-back is never reached, because
  quads of an EVICTING tile already wait, and after a core reset the engine's
  wait covers the case
- after a core reset, whatever reached L2 counts as the last write

The marker order given for ``FLUSH`` in the interface document (section Where
requests meet) is checked with the tag unit's rule that starts no fill and no
write-back while a marker waits in the result FIFO, switched by the constant
``MARKER_ORDER``. A marker issues when its flush completes, is offered to
blending in one step and taken in another, and either step can wait for any
time, which covers any pause of ``blend_ready``. Up to two markers wait at
once, so two flushes in a row are covered. Every slot is invalid when a marker
issues, so every earlier write-back has had its B response by then, and an
engine at work for the core while a marker waits serves a later packet.
``make model-flush-order-bad`` runs the model without the rule, and it must
fail at the request check on a flush followed by a quad to an uncached tile,
whose fill is sent before the marker is offered. With that check also removed,
it must fail at the offer, where a flush, a clear and a second flush send the
cleared tile to L2 ahead of the first marker.

The FIFO holds only the markers. A quad result ahead of a marker only delays
its offer, which the model can delay anyway, and a full FIFO only stalls the
tag unit, so leaving quad results out adds behaviour. The RTL keeps the wait
until the FIFO is empty, which is never earlier than the model's end of the
wait, so its runs are among the model's. The model does not check that this
longer wait always ends, and a third flush waits while two markers are in
the FIFO. ``SURFACE_BASE`` is still outside the model, so a surface change
behind a waiting marker is not covered.

What we decided for the marker order:

- a fill request counts from its AR and a write-back from its AW, each when
  it crosses to the fabric side
- a later write counts against a marker once its W beats reach L2, and W
  beats sent after a core reset do not count, because they leave L2 unchanged
- a core reset empties the result FIFO
- a flush counts as finished for the progress check when blending takes its
  marker

Pipeline model
~~~~~~~~~~~~~~

``pipeline.m`` models the core domain one clock edge at a time with 2 slots,
2 tiles, 2 pixels a tile (one lane), 1 overflow block and the issue, S2, S3
and S4 registers. ``make model`` runs it a second time with 1 pixel a tile and
2 blocks, the smallest size at which two tiles take blocks at the same edge.
Its tables are the slot states, the quads in flight, the block promises, the
free list, the live block field with the forwarding of a pending allocation,
the expanded counts and both bypasses. It has only the stalls and bypasses
stated above. A fill beat may arrive at any edge, and the packet behind the
head may start a miss of either tile. A quad either can expand a pixel or
cannot. Only a quad that can expand holds its tile's promise, waits for a
spare block and allocates in S3. A quad that cannot expand keeps a compressed
pixel compressed and may keep or compress an expanded one. It checks:

- every quad and write-back read gets the last record and overflow word
  written for its pixel, through the macro or a bypass
- S3 never finds the free list empty, and a fill never does either
- a block is never owned by two tiles, and a tile has at most one slot
- the overflow write of a quad goes to its tile's block
- a quad that cannot expand never expands a compressed pixel
- no deadlock (a state from which no input changes anything)

What it leaves out: the result FIFO and its credit, configuration packets,
the surface base, AXI and L2 (a fill returns the last write, and the B
response comes at the first edge after the last write-back read), lanes 1 to
3 (they repeat lane 0), and more than two pixels a tile. Versions with 2
blocks and 2 pixels, or with B responses at any edge, passed several million
states in five minutes without finishing, so the model was cut down to these
two sizes.

The second quad kind tripled the state count at first, and the 2-pixel run
passed 3.2 million states in seven minutes without finishing. Three steps
bring it back within the run time at the same sizes:

- once a tile owns a block, its quads in flight are marked as quads that can
  expand, because the tile keeps the block while they are in flight and the
  kind then only limits their result
- a quad in S3 or S4 that did not expand is marked as one that cannot while a
  younger quad of its tile can, since that quad holds the promise anyway
- only the last pixel of a tile takes quads that cannot expand, so such a
  quad still meets one that can on its own pixel and on the other

The first two only merge states or add behaviour, and the third is a real
restriction. At 2 slots and 2 tiles a packet never waits for a slot, because
an uncached tile always leaves one slot free. The model therefore writes back
only for a flush or a block owner, and the write-back for a waiting packet is
checked in the messages model alone. With that rule removed, the pipeline
model reached the same states as with it.

What it found, each fixed in the rules above and each found again by the
shipped sizes when its fix is taken out:

- a fill that took its block at the same edge as a quad's allocation commit
  took the same block, so two tiles owned it
- a fill took a promise in the same cycle as S1 issued a quad on the last
  spare block, and the fill later found the free list empty (this needs the
  look-ahead miss of the packet behind the head)
- the tag unit dropped a clean block owner at the edge on which S1 issued a
  quad to it, because that quad did not yet count as in flight

The quad kinds found no fault. With one of their rules broken, each of these
versions failed within ten seconds with ``S3 found the free list empty``:

- a quad that cannot expand counted as a block-less quad in S3, so it took
  the last block without a promise and a quad of the other tile that could
  expand found the list empty
- such a quad allowed to expand a compressed pixel

What we decided while writing it:

- every rule that asks for no quad in flight counts the quad issued at the
  same edge
- a tile is dirty from the issue of its first covered quad
- a fill or clear is complete at the edge on which its last write lands
- the bypasses match on the record address and forward the overflow word
  with the record
- a block returning at the edge on which S1 issues to its tile would be
  harmless, since that quad then holds the tile's promise or cannot expand
  and its overflow read is unused, but the in-flight rule removes the case

Run figures
~~~~~~~~~~~

=================================  =========  ======  ====================================
run                                states     time    checks
=================================  =========  ======  ====================================
messages                           7,320,720  157 s   invariants, progress of a flush
pipeline                           2,165,456  200 s   assertions, invariants, deadlock
pipeline, 1 pixel, 2 blocks        409,242    32 s    assertions, invariants, deadlock
messages, no marker order rule     hundreds   0 s     fails at the request check
same, without the request check    thousands  0 s     fails at the marker's offer
=================================  =========  ======  ====================================

Times are for four threads on the project machine, where ``make model`` takes
about seven minutes. The flush markers raised the messages model from
1,812,780 states in 72 s. The two failing runs stop at their first error, so
their state counts vary with the order of the threads.

Verification plan
-----------------

The testbench is written from this note and the interface document by someone
other than the RTL's author. It drives the link and an AXI memory model,
checks every result and the final L2 content against a reference model, and
prints ``FIGURE hit_quads_per_kcycle N`` (quads accepted in 1,000 cycles of
all-hit traffic with per-pixel depth and ``blend_ready`` high) and
``FIGURE hit_latency_cycles N``. The goals are 1,000 and at most 8. Two
more streams of hits must also reach 1,000: one over eight dirty tiles in
turn (``FIGURE eight_tile_quads_per_kcycle``) and one over four block owners
and a compressed fifth tile with one depth a pixel (``FIGURE
owner_hits_quads_per_kcycle``). Neither may send an AXI request.

=======================  ====================================================================
run                      covers
=======================  ====================================================================
``test=workload``        sustained hits with per-pixel depth, throughput, latency, activity for power,
                         hits over eight dirty tiles
``test=persample``       per-sample depth traffic, throughput reported
``test=miss``            miss streams, slow W with fast R, fills behind write-backs, look-ahead misses
``test=expand``          expanded pixels at distances 1 to 3, block exhaustion, fills of expanded tiles,
                         hits beside four owners, a block returned under quads in flight
``test=stencil``         every stencil function and operation on partly covered quads
``test=command``         clears and flushes between quads, surface base changes, a clear of an
                         evicting tile
``test=pause``           random and long ``blend_ready`` pauses, throughput after each
``test=core_reset``      core reset mid-traffic and from idle, crossing FIFOs partly full, access
                         right after, a fill behind a write-back whose B response is due
``test=fabric_reset``    fabric reset during fills and write-backs and from idle, replay, L2 content
``test=random``          random mix of all packets, idle gaps of several lengths
=======================  ====================================================================

Sign-off runs the design as it stands, with ``BUFFER_BEATS`` at 6. Every run
is repeated at 2, 3, 4 and 5 by ``make bench-depths``, which builds the
testbench against copies of the top outside sign-off.
The model counterexamples become directed cases in these runs, as listed in
the Corinna-ZC design review. Placed timing at SS covers the S3 loop and the read
path, and sign-off timing covers the reset-to-output paths. Gate-level
simulation from random starts and the four-state simulation after reset
cover the root clock gates.

No run above asserts a core reset while the surface base is other than 0,
so a bench top of its own checks the surface base's reset at the AXI
address ports: 0 after power-up and after each core reset, and kept through
a fabric reset. ``make bench-surface-reset``, ``eco-bench-surface-reset``
and ``lp-bench-surface-reset`` run it on the frozen RTL, the ECO's and the
derivative's, from zeros, from random initial values and in four states
(the testbench notes, section Surface base reset).
