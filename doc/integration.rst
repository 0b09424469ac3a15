Corinna-ZC integration notes
============================

Corinna-ZC is delivered as one hard block, ``corinna_zc``. The GPU places 32
of them, each owning a checkerboard of 8x8-pixel tiles. No two slices ever
cache the same tile, and the block keeps no coherence with other slices or
with other masters of L2. These notes give what the chip needs to place,
connect, time and power the block. Ports and their behaviour are in the
Corinna-ZC interface document.

Unless a line says otherwise, every figure below comes from the release
sign-off run of Release 1.0, recorded in ``runs/009-release-1.0.rst``, and
the views that ``make views`` built from the same layout.

Views
-----

``make views`` builds every view from the final database into
``build/views/``, and ``make signoff`` builds them after the sign-off run.
None of them is committed. ``make views-compare`` then checks them against
the block and writes ``build/views/compare.txt``.

================================  =================================================================
file                              contents
================================  =================================================================
``corinna_zc.gds``                the layout, with the register files as empty cells of their LEF
``corinna_zc.lef``                abstract: die, signal pins, obstructions, supply pins on M9
``corinna_zc_ss.lib``             timing model of functional mode at SS
``corinna_zc_ff.lib``             timing model of functional mode at FF
``corinna_zc_scan_shift_*.lib``   timing models of scan shift at SS and FF
``corinna_zc.v``                  final netlist without fillers, decap and taps
``corinna_zc_pg.v``               the same with ``VDD`` and ``VSS`` ports and supply connections
``corinna_zc_ss.spef``            extraction of the final layout for SS
``corinna_zc_ff.spef``            extraction of the final layout for FF
``corinna_zc_func.sdc``           functional mode constraints, standalone
``corinna_zc_scan_shift.sdc``     scan shift constraints, standalone
================================  =================================================================

The kit's extraction rules hold one RC model, so the two SPEF files are the
same extraction and the corners differ only in their cell libraries. They
come from the extractor that sign-off uses and equal sign-off's parasitics.

The standalone SDC files need nothing from the sign-off install. Each port
budget counts from one register of the block whose clock arrival lies
within 0.1 ps of the mean arrival at the port registers, and that mean is
written beside it. A chip that times the block's netlist flat must put the
block's instance path in front of those register names. Every exception
keeps its written reason.

Each Liberty model was written in a session of its own with only its corner
loaded, from constraints without driving cells. The comparison with flat
timing of the same ports under the same budgets found, at SS in functional
mode, setup figures of the model between 11.1 ps below and 0.2 ps above
flat timing, and hold figures between 4.8 ps below and 9.1 ps above. The
largest differences are on the long wires of ``rast_data[29:36]`` and
``scan_in[12]``, whose wire the model folds into the pin capacitance. The
worst ports agree within 1 ps:

==============  =====  ===========  ===========================  ==========
port            check  flat (ps)    flat without CRPR (ps)       model (ps)
==============  =====  ===========  ===========================  ==========
blend_data[1]   setup  42.4         33.1                         32.3
rast_data[343]  hold   31.1         31.1                         31.0
==============  =====  ===========  ===========================  ==========

A chip that times the block with the models must therefore keep a hold
margin at the inputs. ``make views-hold-margins`` writes it into
``build/views/hold_margins.txt``. For each port group, mode and corner it
takes the largest amount by which the model's hold slack exceeds flat timing
with the clock reconvergence credit, rounded up to the next 0.5 ps. The
figures below come from the views of the 1.0 layout at commit 9a79597,
compared against sign-off's parasitics of run ``h1-slack`` of the release
review of 1.0. Every output reads hold at least 2.1 ps pessimistic in every
model, so the outputs need no margin.

=============================  =======  =======  =============  =============
ports                          func SS  func FF  scan shift SS  scan shift FF
=============================  =======  =======  =============  =============
``rast_valid``, ``rast_data``  9.5      6.0      9.5            6.0
``blend_ready``                0        0.5      0              0.5
AXI4 inputs                    3.0      3.0      3.0            3.0
``scan_in``                    7.5      5.5      7.5            5.5
``scan_en``                    \-       \-       0.5            0.5
every output                   0        0        0              0
=============================  =======  =======  =============  =============

The margins are in ps. The largest lie on the long input wires named above.
Functional mode holds ``scan_en`` by case analysis, so it has no figure
there, and in scan shift its margin comes on top of its hold miss in flat
timing (section Scan).

The chip must not take these from the models:

- Cell and net delays in the models are nominal. The chip applies its own
  5% early and late derate to the block. The setup and hold arcs already
  hold the block's derates (5%, and 10% on the register files).
- Clock uncertainty is not in the models.
- The models cannot carry the clock reconvergence credit (up to 28.7 ps at
  SS) that flat timing gives, so they read some ports more pessimistically.
- The reset ports get setup arcs against both clocks, because the model
  writer drops exceptions given with ``-to`` or ``-through``. The resets
  are asynchronous and must be constrained so at the chip (1 ns bound).
- The functional models have no arcs on ``scan_en``, which functional mode
  holds at 0 by case analysis. The scan shift models carry its setup and
  hold arcs, with the hold miss given under Scan.
- Every arc through a register file rests on the register files'
  typical-only view (below).

Outline and pins
----------------

The die is 143.532 x 96.660 um (13,873.8 um2), the core 141.372 x 94.500 um
inside a 1.08 um margin. The outline is frozen; its derivation is in the
Corinna-ZC specification, section Outline. The block holds 42,604 cells,
2,280 taps, 19,209 decap cells and eight register-file macros, at 58.9%
utilization of the core.

=====  ======  ==============================================  =========
edge   pins    ports                                           layers
=====  ======  ==============================================  =========
west   442     rasterizer link                                 M4, M5
east   34      result to blending                              M4, M5
south  708     AXI4 master, ``fabric_clk``, ``fabric_rst_n``   M4, M5
north  35      ``core_clk``, ``core_rst_n``, scan              M4, M5
=====  ======  ==============================================  =========

The eight macros stand in four columns flush with the north edge, in
back-to-back pairs centred at 0.3 and 0.7 of the width. Signals inside route
on M2 to M7. The LEF blocks M1 to M8 over the whole die and M9 outside the
supply pins, so the chip may route nothing over the block.

Clocks
------

The two clocks are asynchronous and need no phase or frequency relation.
Every crossing is inside the block, bounded at 1.0 ns. Both clocks must run
while either reset is asserted.

==============  ========  ==========  ===============================  ===========================
clock           func      scan_shift  insertion delay SS, TT, FF (ps)  port register skew SS (ps)
==============  ========  ==========  ===============================  ===========================
``core_clk``    1.0 GHz   100 MHz     198.7, 145.6, 116.6              10.6
``fabric_clk``  800 MHz   100 MHz     183.8, 131.1, 102.0              4.4
==============  ========  ==========  ===============================  ===========================

The insertion delay is the mean clock arrival at the registers that the
ports reach, and the skew is the widest spread of those registers around
it. The chip balances its own registers on the other side of each interface
against these arrivals. ``core_clk`` enters at the centre of the north edge
and ``fabric_clk`` at the centre of the south edge.

Port budgets
------------

Each budget is the share of the period that the block uses, counted from
the mean clock arrival at its port registers. The chip keeps the rest.

=====================================================  ===========  ==========================
ports                                                  clock        block's share
=====================================================  ===========  ==========================
``rast_valid``, ``rast_data`` in, ``rast_ready``       core_clk     400 ps of 1,000
``blend_ready`` in, ``blend_valid``, ``blend_data``    core_clk     450 ps of 1,000
AXI4 inputs and outputs                                fabric_clk   550 ps of 1,250
``scan_en``, ``scan_in``, ``scan_out`` (shift)         each chain   4 ns of 10 ns
=====================================================  ===========  ==========================

Inputs are driven by a ``BUFx4`` and outputs see 10 fF in the block's
constraints. Every port meets a buffer before any logic.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low, asserted asynchronously
and synchronized inside into both domains. A reset of one domain alone must
be held for at least four cycles of each clock, 5 ns. At power-up both are
asserted for at least 10 ns with the clocks running, because the crossing
FIFOs' reset handshakes settle from an unknown state only once both ends
have been frozen together for a few cycles (the four-state reset check fails
with a 5 ns power-up reset and passes from 7.5 ns). They may be released in
either order. The block works once both are released, and ``rast_ready``
rises within four ``core_clk`` edges of the core release.

Either reset may also be asserted alone in mid-traffic, and the outcome at
the ports and in L2 is given in the interface document. Two rules follow for
the chip:

- The L2 port that the block talks to must be reset by ``fabric_rst_n``,
  together with the block's fabric side. An open write burst cannot be
  finished from reset, and the replay after a fabric reset reuses the IDs and
  addresses of the abandoned transactions.
- A core reset alone drops every dirty tile, and a tile whose write-back was
  in flight is undefined in L2. Software that needs the depth buffer must
  send ``FLUSH`` and wait for its marker before it resets the core domain.

AXI4 master
-----------

=============================  =============================================================
property                       value
=============================  =============================================================
data, address, ID              256, 40 and 4 bits
bursts                         INCR of 32-byte beats, 16 beats (reads, compressed write-backs)
                               or 32 beats (write-backs of tiles with an overflow block)
alignment                      every burst starts on a 512-byte boundary and stays inside
                               one 1 KB tile, so it never crosses 4 KB
IDs                            ARID ``{part, slot}`` and AWID ``{0, slot}``, with at most
                               one burst outstanding per ID and direction
outstanding                    up to ``max(1, BUFFER_BEATS/2)`` reads and as many writes
ordering                       the block orders reads after writes of the same tile itself
                               and needs no ordering between the channels, and read data may
                               return out of order and interleaved across IDs
responses                      ``axi_rresp`` and ``axi_bresp`` are not examined
attributes                     lock 0, cache ``0011``, prot ``000``, qos 0
strobes                        all ones, except beats sent during a core reset (all zero)
=============================  =============================================================

L2 must keep the surface in the layout of the interface document and hold
records in canonical form. The surface base is 1 KB aligned, and the tile
address wraps within the 40-bit space.

Rasterizer and blending
-----------------------

The rasterizer link and the result port are plain valid/ready interfaces on
``core_clk``. The rasterizer must hold ``rast_valid`` and ``rast_data``
while ``rast_ready`` is low. Each slice only receives quads of tiles it
owns. Blending must hold off a result with ``blend_ready`` as long as it
needs.

Configuration is in-band. After a change of surface the block writes the old
surface back by itself, but software that reads the depth buffer from L2
must send ``FLUSH`` first and wait for its marker.

Power
-----

The block has one supply pair, VDD and VSS, at the kit's core voltage. M8
and M9 carry only the grid inside the block. The LEF's supply pins are the
M9 strap segments under the bump sites, 33 rectangles for VDD and 18 for
VSS, on a 40 um grid for each rail with the two rails offset by half a pitch.
They are the sites and not the whole straps, because the static drop was
signed off with the supply fed only there. A pin on the whole strap would
let the chip feed the block anywhere, and no tool would warn that the drop
figure no longer holds. The chip must land a bump on every site; LEF cannot
force that, so the chip's own drop check must confirm it.

==========================================  ====================================
item                                        value
==========================================  ====================================
full-load power at TT (workload)            90.6 mW, 76.2 mW of it register files
leakage at TT                               1.04 mW
static drop, VDD and VSS                    1.27% and 1.66% (limit 2%)
feed points of the drop analysis            264 VDD, 216 VSS, 1.6 um squares
assumed bump pad                            20 um, over three straps of its rail
decap placed                                60 pF in 19,209 cells
==========================================  ====================================

The drop assumes a 20 um pad at each site with vias to the three straps of
its rail under it. The chip's own share of the drop adds to the block's, so
the chip must budget the two levels together. The decap covers part of the
charge of each clock edge; the Corinna-ZC specification, section
Decoupling, derives it and says what is left to the chip's decap and
package. No dynamic drop analysis was run.

Root clock gates in every unit keep the idle power of the standard cells at
3.8% of full load with both clocks running, so the chip needs no
clock gating of its own around the block.

Register files
--------------

The eight register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``)
have a typical-only Liberty view, which sign-off uses at every corner with a
10% derate, and no drawn layout. Every timing figure on a path through them,
the power and the drop are estimates on that view, and the GDS holds them as
empty cells of their LEF. The chip must replace them with the production
memories and their views, and time the block again.

Scan
----

Sixteen chains run from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the north
edge, each in one clock domain, and ``scan_en`` selects shift. Each stage's
``QN`` drives the next ``SI``, so every stage inverts.

=========  ============  =========================
chains     clock         flops a chain
=========  ============  =========================
0 to 11    ``core_clk``  520 (chain 1 holds 521)
12 to 15   fabric_clk    515 (chain 12), 514
=========  ============  =========================

In ``scan_shift`` both clocks run at 100 MHz, ``scan_en`` is 1 while the
chains shift, and the scan ports have 4 ns of the 10 ns period on each side.
In functional mode ``scan_en`` must be 0. The chip's test controller must
pulse both clocks during capture, since chains are split by domain. ``make
check-scan`` shifts a pattern through every chain of the final netlist.

The scan shift constraints leave ``scan_en`` free, so its change between
shift and capture is timed against both clocks with the 4 ns port budget, at
the scan enables of 8,298 flops and the test enables of 16 clock gates.
Sign-off's timing groups gave these worst slacks on the 1.0 layout with the
constraints of commit 049bab2 (run ``h1-timing`` of the release review of
1.0):

=======================  ======  ==========  =========
endpoints                corner  setup (ns)  hold (ps)
=======================  ======  ==========  =========
flop scan enables        SS      5.130       -75.9
flop scan enables        FF      5.544       -54.9
clock gate test enables  SS      5.084       +374.2
clock gate test enables  FF      5.505       +189.7
=======================  ======  ==========  =========

Hold misses at one flop at SS and six at FF, all in lane 1. The scan enable
of ``g_lane[1].u_lane.s3_slot[2]`` hangs on the port's own net, and five
``s4_record`` flops are reached through only two inverters of the tree. The
layout is repaired in functional mode, where ``scan_en`` is constant, so no
hold delay was added there. For the same reason ``scan_en`` has no port
buffer, which sign-off's electrical check fails now that the port switches
in scan shift. Since hold slack grows one for one with the input's minimum
delay, the chip must change ``scan_en`` no earlier than 80 ps after each
clock edge at the block's port registers until the layout is repaired.

Compact outline
---------------

The compact derivative holds the same netlist as Release 1.0 on a
132.840 x 88.560 um die. Its grid ends in straps of 2.0 um at a pitch of
6.4 um for each rail, vertical on M9 and horizontal on M8. The first VDD
strap is centred 10.0 um from the die's lower-left corner in x (M9) and in y
(M8), and the VSS straps lie half a pitch, 3.2 um, beyond the VDD straps.
The figures below come from the compact layout of commit 847386f and the
views that ``make OUTLINE=compact views`` built from it.

Every M9 strap of the compact die is a supply pin of its LEF, drawn exactly
as the strap: 20 rectangles for VDD, each 78.8 um long (y from 9.0 to
87.8 um), and 19 for VSS, each 72.4 um long (y from 12.2 to 84.6 um). M9 is
blocked outside them, and M1 to M8 over the whole die, as on the 1.0
outline. ``make views-compare`` holds each pin to one strap of its own net
in the final DEF and each strap to one pin.

The chip may therefore place the die at any phase of its two 40 um bump
grids. A 20 um pad has vias to every strap of its own rail that lies wholly
under it, and at a strap pitch of 6.4 um a pad covers two or three of them.
Near the die's edges, and across the seam between two stepped slices, it
covers fewer, because the straps end short of the top and bottom edges and
the pitch breaks at the seam (in x, 11.24 um between the last VDD strap of
one slice and the first of the next, and 17.64 um for VSS). The drop of the
derivative is judged with the grid fed in exactly this way, counting every
bump whose centre lies over the die on the strap lengths under its pad, at
the phase that the power grid stage's estimate on a 5 um step finds worst
(first VDD bump at 30.0, 10.0 um).

Slices of the compact outline may be stepped by the die size. The 1.0 LEF
pins only the straps under the bump sites, so a slice of either outline
built on its terms must be stepped by whole bump pitches, and each slice then
takes 160 x 120 um of the chip.

======================  ==============================  ====================================
item                    Release 1.0                     compact derivative
======================  ==============================  ====================================
die                     143.532 x 96.660 um             132.840 x 88.560 um
M8 and M9 straps        1.6 um, 8.0 um pitch a rail     2.0 um, 6.4 um pitch a rail
first VDD strap         10.0 um from the corner         10.0 um from the corner
supply pins             M9 under the bump sites,        every M9 strap,
                        33 VDD and 18 VSS               20 VDD and 19 VSS
bump phase              fixed, VDD at 10 + 40i um       any
slice step              160 x 120 um                    132.840 x 88.560 um
======================  ==============================  ====================================

The drop analysis assumes these pads, so the chip must give each bump a
20 um pad with vias to every strap of its rail wholly under it. Its own drop
check must count the block's share, as on the 1.0 outline.

What the chip must provide
--------------------------

- ``core_clk`` and ``fabric_clk`` at the rates above, running during reset,
  balanced against the insertion delays above
- ``core_rst_n`` and ``fabric_rst_n`` held for at least 10 ns together at
  power-up and 5 ns alone, constrained as asynchronous, and the reset of the
  L2 port by ``fabric_rst_n``
- an AXI4 slave port with the properties above, whose memory holds the
  surface in the layout of the interface document
- a rasterizer and a blending port that follow the valid/ready rule within
  the budgets above, and a tile assignment in which each tile belongs to one
  slice
- ``scan_en`` held at 0 in functional mode, and a test controller that runs
  both clocks in shift and capture and changes ``scan_en`` no earlier than
  80 ps after a clock edge
- a bump on every supply site of the LEF, and a drop budget that counts the
  block's 1.66%
- production views of the register files

Open
----

- Hold on ``scan_en`` misses by 75.9 ps in scan shift, and ``scan_en`` has
  no port buffer. Both need a change of the layout (section Scan).
- Paths through the register files, power and drop rest on their
  typical-only view.
- The drop rests on the assumed 20 um pads, and no dynamic drop analysis was
  run.
- The views were compared with the block only as above. The LEF has not been
  used in a chip-level place and route, the power-aware netlist has not
  been through LVS, and the models' minimum pulse widths and pin limits were
  not compared.
