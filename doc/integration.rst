Corinna-ZC integration notes
============================

Corinna-ZC is delivered as one hard block, ``corinna_zc``, with GDS, LEF,
Liberty, netlist, SPEF and SDC. The GPU places 32 of them, each owning a
checkerboard of 8x8-pixel tiles. No two slices ever cache the same tile,
and the block keeps no coherence with other slices or with other masters of
L2. These notes list what the chip must provide around it. Ports and their
behaviour are in ``interface.rst``.

Clocks
------

==============  =========  ============  ================================================
clock           func       scan_shift    pin
==============  =========  ============  ================================================
``core_clk``    1.0 GHz    100 MHz       north edge, centre
``fabric_clk``  800 MHz    100 MHz       south edge, centre
==============  =========  ============  ================================================

The two clocks are asynchronous and need no phase or frequency relation. All
crossings are inside the block, bounded at 1.0 ns. The port budgets of the
block count from the mean clock arrival at its registers, so the chip must
present each clock with a latency that it can balance against its own
registers on the other side of each interface. Both clocks must run while
either reset is asserted.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low, asserted asynchronously
and synchronized inside into both domains. A reset of one domain alone
must be held for at least four cycles of each clock, 5 ns. At power-up both
are asserted for at least 10 ns with the clocks running, because the crossing
FIFOs' reset handshakes settle from an unknown state only once both ends
have been frozen together for a few cycles (the four-state reset check fails
with a 5 ns power-up reset and passes from 7.5 ns). They may be released in
either order. The block works once
both are released, and ``rast_ready`` rises within four ``core_clk`` edges
of the core release.

Either reset may also be asserted alone in mid-traffic, and the outcome at
the ports and in L2 is given in ``interface.rst``. Two rules follow for the
chip:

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
timing                         550 ps of ``fabric_clk`` for inputs and outputs
=============================  =============================================================

L2 must keep the surface in the layout of ``interface.rst`` and hold records
in canonical form. The surface base is 1 KB aligned, and the tile address
wraps within the 40-bit space.

Rasterizer and blending
-----------------------

The rasterizer link and the result port are plain valid/ready interfaces on
``core_clk``. The rasterizer must hold ``rast_valid`` and ``rast_data``
while ``rast_ready`` is low. Each slice only receives quads of tiles it
owns. Blending must
hold off a result with ``blend_ready`` as long as it needs. The budgets are
400 ps for the link inputs and ``rast_ready``, and 450 ps for the blend
outputs and ``blend_ready``.

Configuration is in-band. After a change of surface the block writes the old
surface back by itself, but software that reads the depth buffer from L2
must send ``FLUSH`` first and wait for its marker.

Scan
----

Sixteen chains run from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the north
edge, each in one clock domain, and ``scan_en`` selects shift. In
``scan_shift`` both clocks run at 100 MHz with ``scan_en`` at 1, and the scan
ports have 4 ns of the 10 ns period on each side. In functional mode
``scan_en`` must be 0. The chip's test controller must pulse both clocks
during capture, since chains are split by domain. With about 8,500 flops a
chain holds about 530, an estimate until the first synthesis.

Power
-----

The block has one supply pair, VDD and VSS, on the kit's core voltage. M8 and
M9 carry only power inside the block, fed at bump sites on M9 on a 40 um grid
for each rail, the two rails offset by half a pitch. The chip's grid must
reach every site. The block keeps its static IR drop within 2% per rail with
5 mW a record macro and 3 mW an overflow macro. The chip's own share of the
drop adds to this, so the chip must budget the two levels together.

Root clock gates in every unit keep the idle power of the standard cells
under 15% of full load with both clocks running, so the chip needs no clock
gating of its own around the block.

Floorplan
---------

The outline is a 1.5:1 rectangle, about 148 x 99 um, an estimate that the
first synthesis replaces. Its edges carry:

=====  ======  ============================================================
edge   pins    ports
=====  ======  ============================================================
west   442     rasterizer link
east   34      result to blending
south  708     AXI4 master, ``fabric_clk``, ``fabric_rst_n``
north  35      ``core_clk``, ``core_rst_n``, scan
=====  ======  ============================================================

The eight macros stand in four columns, 61.6 um deep, flush with the north
edge, in back-to-back pairs centred at 0.3 and 0.7 of the width. Signals
inside route on M1 to M7, so the chip may route only power over the block.

What the chip must provide
--------------------------

- ``core_clk`` and ``fabric_clk`` at the rates above, running during reset
- ``core_rst_n`` and ``fabric_rst_n`` held for at least 10 ns together at
  power-up and 5 ns alone, and the reset of
  the L2 port by ``fabric_rst_n``
- an AXI4 slave port with the properties above, whose memory holds the
  surface in the layout of ``interface.rst``
- a rasterizer and a blending port that follow the valid/ready rule, and a
  tile assignment in which each tile belongs to one slice
- ``scan_en`` held at 0 in functional mode, and a test controller that runs
  both clocks in shift and capture
- a power grid that reaches the block's M9 sites and a drop budget that
  counts the block's 2%
