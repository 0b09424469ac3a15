Corinna-ZC integration notes
============================

Corinna-ZC is delivered as one hard block on either of two outlines: the
143.532 x 96.660 um outline of release 1.0 (``corinna_zc``) and a compact
derivative of 132.840 x 88.560 um with spare cells (``corinna_zc-compact``).
Both hold the same netlist, ports and budgets. A speed grade,
``corinna_zc-fast``, runs ``core_clk`` at 1.1 GHz in the 1.0 slot, with the
same LEF outline, pins and supply pins (section Fast grade). The GPU places 32
of them, each owning a checkerboard of 8x8-pixel tiles. No two slices ever
cache the same tile, and the block keeps no coherence with other slices or
with other masters of L2. These notes give what the chip needs to place,
connect, time and power the block. Ports and their behaviour are in the
Corinna-ZC interface document.

Unless a line says otherwise, every figure below comes from the release
sign-off runs of Release 1.2 on each configuration, recorded in
``runs/017-release-1.2.rst``, and the views that ``make views`` built from
the same layouts. Releases 1.3 and 1.5 change these layouts only by the ECO
of section ECO configurations, whose views are the ones to take, and that
section gives the figures of its own release runs. The two outlines' layouts and figures are those of Release
1.1. Where the outlines differ, the figures are given for both, and the fast
grade has a section of its own.

Views
-----

``make views`` builds every view from the final database into
``build/views/`` (``make OUTLINE=compact views`` into
``build/views_compact/`` and ``make GRADE=fast views`` into
``build/views_fast/``), and ``make signoff`` builds them after the sign-off
run.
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
``corinna_zc_scan_chains.txt``    the scan chains in shift order: for each chain its clock, length
                                  and ports, then its flops from ``scan_in`` to ``scan_out``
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
loaded, from constraints without driving cells. In release 1.0 the
comparison with flat timing of the same ports under the same budgets found,
at SS in functional mode, setup figures of the model between 11.1 ps below and 0.2 ps above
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
margin at the inputs. ``make views-hold-margins`` writes it into the views
folder (``hold_margins.txt``). For each port group, mode and corner it takes
the largest amount by which the model's hold slack exceeds flat timing
without the clock reconvergence credit, and rounds it up to the next 0.5 ps.
Functional mode and scan shift gave the same margins, in ps:

=============================  ===============  ===============
ports                          1.0 outline      compact outline
                               SS, FF           SS, FF
=============================  ===============  ===============
``rast_valid``, ``rast_data``  9.5, 6.0         8.5, 5.5
``blend_ready``                0, 0.5           0.5, 0.5
AXI4 inputs                    3.0, 3.0         0.5, 0.5
``scan_in``                    7.5, 5.5         6.5, 5.0
``scan_en`` (scan shift)       0, 0             0, 0
every output                   0.5, 0.5         0.5, 0.5
=============================  ===============  ===============

The largest lie on the long input wires named above (``rast_data[29]`` and
``scan_in[12]`` on the 1.0 outline, ``rast_data[3]`` and ``scan_in[0]`` on
the compact one). Functional mode holds ``scan_en`` by case analysis, so it
has no figure there.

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
  hold arcs.
- Every arc through a register file rests on the register files'
  typical-only view (below).

Outline and pins
----------------

Both outlines are frozen, and their derivations are in the Corinna-ZC
specification, sections Outline and Compact outline. The core lies inside a
1.08 um margin.

==========================  ==============================  ==============================
item                        1.0 outline                     compact outline
==========================  ==============================  ==============================
die                         143.532 x 96.660 um, 13,873.8   132.840 x 88.560 um, 11,764.3
                            um2                             um2
core                        141.372 x 94.500 um             130.680 x 86.400 um
placed cells                42,590                          43,170, 325 of them spares
taps and decap cells        2,280 and 19,209                2,145 and 14,243
utilization of the core     58.9%                           70.3%
==========================  ==============================  ==============================

=====  ======  ==============================================  =========
edge   pins    ports                                           layers
=====  ======  ==============================================  =========
west   442     rasterizer link                                 M4, M5
east   34      result to blending                              M4, M5
south  708     AXI4 master, ``fabric_clk``, ``fabric_rst_n``   M4, M5
north  35      ``core_clk``, ``core_rst_n``, scan              M4, M5
=====  ======  ==============================================  =========

On both outlines the eight macros stand in four columns flush with the
north edge, in back-to-back pairs centred at 0.3 and 0.7 of the width, and
the pins keep their edges and order. Signals inside route
on M2 to M7. The LEF blocks M1 to M8 over the whole die and M9 outside the
supply pins, so the chip may route nothing over the block.

Clocks
------

The two clocks are asynchronous and need no phase or frequency relation.
Every crossing is inside the block, bounded at 1.0 ns. Both clocks must run
while either reset is asserted. ``fabric_clk`` may be stopped low only while
the AXI port is idle and neither reset is asserted. Hits then go on, and
packets that need L2 wait until it runs again.

==============  ========  ==========  =======================  ===============================  =============================
clock           func      scan_shift  outline                  insertion delay SS, TT, FF (ps)  port register skew SS (ps)
==============  ========  ==========  =======================  ===============================  =============================
``core_clk``    1.0 GHz   100 MHz     1.0                      198.7, 145.6, 116.6              10.6
\                                     compact                  196.4, 143.5, 114.6              10.3
``fabric_clk``  800 MHz   100 MHz     1.0                      183.8, 131.1, 102.0              4.4
\                                     compact                  195.6, 141.4, 111.6              7.5
==============  ========  ==========  =======================  ===============================  =============================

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
the ports and in L2 is given in the interface document. Three rules follow for
the chip:

- The L2 port that the block talks to must be reset by ``fabric_rst_n``,
  together with the block's fabric side. An open write burst cannot be
  finished from reset, and the replay after a fabric reset reuses the IDs and
  addresses of the abandoned transactions.
- A core reset alone drops every dirty tile, and a tile whose write-back was
  in flight is undefined in L2. Software that needs the depth buffer must
  send ``FLUSH`` and wait for its marker before it resets the core domain.
- The rasterizer's and blending's ends of the two links must be reset by the
  same ``core_rst_n`` assertion, or must take the fall of ``rast_ready`` and
  ``blend_valid`` as asynchronous. Both outputs fall with ``core_rst_n``
  itself, at any point of the ``core_clk`` period.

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
strobes                        all ones, except beats of a write-back cut by a core reset
                               that are loaded after the reset reaches the fabric domain,
                               during the reset or after its release (all zero)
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
and M9 carry only the grid inside the block. On the 1.0 outline the LEF's
supply pins are the M9 strap segments under the bump sites, 33 rectangles
for VDD and 18 for VSS, on a 40 um grid for each rail with the two rails
offset by half a pitch. They are the sites and not the whole straps,
because that static drop was signed off with the supply fed only there. The
chip must land a bump on every site, and LEF cannot force that, so the
chip's own drop check must confirm it. On the compact outline the supply
pins are the whole M9 straps, because its drop was signed off at every
phase of the bump grids (section Compact outline).

==========================================  ======================================  ======================================
item                                        1.0 outline                             compact outline
==========================================  ======================================  ======================================
full-load power at TT (workload)            90.6 mW, 76.2 mW of it register files   90.3 mW, 76.2 mW of it register files
leakage at TT                               1.04 mW                                 1.05 mW
static drop, VDD and VSS                    1.27% and 1.66% (limit 2%)              1.41% and 1.72% at (20, 30); 1.81% and
                                                                                    1.96% at the worst phases
feed points of the drop analysis            264 VDD, 216 VSS, 1.6 um squares        192 VDD, 128 VSS at phase (20, 30)
assumed bump pad                            20 um, over three straps of its rail    20 um, over every strap of its rail
                                                                                    wholly under it
decap placed                                60 pF in 19,209 cells                   38 pF in 14,243 cells
idle standard-cell power / full load        3.8%, at most 3.9%                      3.9%, at most 4.0%
==========================================  ======================================  ======================================

The chip's own share of the drop adds to the block's, so the chip must
budget the two levels together. The decap covers part of the charge of each
clock edge; the Corinna-ZC specification, sections Decoupling and Compact
outline, derives it and says what is left to the chip's decap and package.
The compact outline holds 22 pF less, so it asks about 1.5 pC more of the
chip on every core clock edge. No dynamic drop analysis was run.

Root clock gates in every unit keep the idle power of the standard cells at
a few percent of full load with both clocks running (table above), so the chip needs no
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

On the compact outline the 50 spare flops are on the chains too, which then
hold 517 to 524 flops each. On the 1.0 outline's ECO (``corinna_zc-eco``) the
marker wait flop ``flush_order_wait_reg`` is on chain 8, between
``u_tag.slot_tile[3]`` and ``u_tag.slot_tile[2]``, so chain 8 holds 521
flops there. Every flop of each layout is on a chain, and
``corinna_zc_scan_chains.txt`` in the views gives each chain's order.

In ``scan_shift`` both clocks run at 100 MHz, ``scan_en`` is 1 while the
chains shift, and the scan ports have 4 ns of the 10 ns period on each side.
In functional mode ``scan_en`` must be 0. The chip's test controller must
pulse both clocks during capture, since chains are split by domain. ``make
check-scan`` shifts a pattern through every chain of the final netlist.

The scan shift constraints leave ``scan_en`` free, so its change between
shift and capture is timed against both clocks with the 4 ns port budget, at
the scan enables of every flop and the test enables of the 16 clock
gates. Functional mode holds it at 0. The port has a buffer, and the ECO
stage repairs the hold of its tree, because the functional repairs never see
it. Worst slacks of the ``scan_en`` paths in the release runs of 1.1
(``runs/014-release-1.1.rst``):

=======================  ======  ==================  ==================
endpoints                corner  1.0 outline         compact outline
=======================  ======  ==================  ==================
flop scan enables        SS      5.097 ns, +37.8 ps  4.725 ns, +31.4 ps
flop scan enables        FF      5.526 ns, +4.8 ps   5.372 ns, +5.7 ps
clock gate test enables  SS      5.052 ns, +408 ps   4.703 ns, +406 ps
clock gate test enables  FF      5.487 ns, +206 ps   5.353 ns, +204 ps
=======================  ======  ==================  ==================

Each cell gives setup, then hold. The chip may change ``scan_en`` at any
time within the port budget.

Compact outline
---------------

The compact derivative holds the same netlist as Release 1.0 on a
132.840 x 88.560 um die. Its grid ends in straps of 2.0 um at a pitch of
6.4 um for each rail, vertical on M9 and horizontal on M8. The first VDD
strap is centred 10.0 um from the die's lower-left corner in x (M9) and in y
(M8), and the VSS straps lie half a pitch, 3.2 um, beyond the VDD straps.
The figures below come from the compact layout of the 1.1 release and the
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
bump whose centre lies over the die on the strap lengths under its pad.
Sign-off's drop check ran at every phase on a 10 um step and at 5 um around
the worst, and then on every cell of phase that feeds each rail through the
fewest straps, and every phase passed. The worst is the first VDD bump at
(1.2, 28.6) um, where VSS reads 1.96%, and VDD is worst at (30.8, 9.0) um
with 1.81% (``runs/015-compact-drop-phases.rst``). The sign-off
configuration is fed at (20, 30) um, the worst of the 10 um step, where VSS
reads 1.72%.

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

The compact layout also carries 325 spare cells in 25 islands on a 20 um
grid, so that a late fix can be made in metal alone: NAND2, NOR2, INV,
AOI22, OAI22, XOR2 and BUF gates with their inputs tied low, and two
``SDFH`` flops an island on the scan chains. Every spare instance and tie
net is named ``spare_x<i>y<j>_...``, and the specification, section Spare
cells, gives the mix and the reach. The 1.0 outline has none.

Fast grade
----------

``corinna_zc-fast`` is the same RTL closed with ``core_clk`` at 909 ps
(1.1 GHz), from a synthesis of its own, on the 1.0 outline. Its LEF equals
the 1.0 LEF in outline, signal pins and supply pins (``make GRADE=fast
views-same-slot`` compares the two), so a chip can take either grade into
the same slot. Its netlist, Liberty models and parasitics are its own. The
figures below come from its sign-off run in ``runs/017-release-1.2.rst`` and
its views (``build/views_fast``).

==========================================  ==========================================
item                                        fast grade
==========================================  ==========================================
``core_clk``, ``fabric_clk``, scan shift    909 ps, 1,250 ps, 10 ns
crossing and reset bounds                   0.9 ns
port budgets                                as on 1.0: 400, 450 and 550 ps
``core_clk`` insertion delay SS, TT, FF     193.0, 140.9, 112.1 ps
``fabric_clk`` insertion delay SS, TT, FF   192.4, 139.2, 109.7 ps
port register skew SS, core and fabric      10.8 and 4.9 ps
placed cells                                42,521, 416 of them spares in 32 islands
full-load power at TT (workload)            96.5 mW
leakage at TT                               1.06 mW
static drop, VDD and VSS                    1.24% and 1.77% (limit 2%)
feed points of the drop analysis            the 1.0 bump sites, 264 VDD and 216 VSS
decap placed                                60 pF
idle standard-cell power / full load        4.3%, at most 4.6% with unknown nets bounded
==========================================  ==========================================

The budgets are absolute, so the rasterizer and blending keep the time they
had at 1.0 GHz, and the grade's share is 44% and 50% of the period. The
chip's reset constraint for the grade is 0.9 ns.

The hold margins that a chip timing the grade with its models must keep,
in ps, were the same in both modes:

=============================  ===============
ports                          SS, FF
=============================  ===============
``rast_valid``, ``rast_data``  4.0, 3.5
``blend_ready``                0.5, 0.5
AXI4 inputs                    7.5, 5.0
``scan_in``                    7.5, 5.5
``scan_en`` (scan shift)       0, 0
every output                   0.5, 0.5
=============================  ===============

The largest lie on ``axi_bvalid`` and ``scan_in[8]`` at SS. The grade's
spare cells follow the rules of the compact outline's (section Compact
outline).

ECO configurations
------------------

The ECO configurations ``corinna_zc-eco``, ``corinna_zc-compact-eco`` and
``corinna_zc-fast-eco`` are the released databases of each configuration with
two changes, ``flush_order`` from release 1.3 and ``slot_writeback`` from
release 1.5, and chip integration should take their views (``make signoff``
builds them, and ``make views`` writes them into ``build/views_eco``,
``build/views_compact_eco`` and ``build/views_fast_eco``). The blocks built
from releases 1.0 to 1.2 carry two faults of the design review, R25 and R26,
and those of releases 1.3 to 1.4 carry R26.

The change that a chip sees is at the AXI port alone:

- After a ``FLUSH``, no AR or AW of a later packet appears until blending
  has taken the marker. A miss right after a flush waits until the results
  ahead of it, the marker included, have been taken, so a stall of
  ``blend_ready`` now holds such misses too.
- A packet that waits for a slot writes back one dirty tile, and two
  waiting packets of different tiles two, where the earlier blocks wrote
  back up to ``max(1, BUFFER_BEATS/2)`` tiles for one. L2 sees fewer write-backs
  and fewer refills on a hot set of tiles.
- Hits, settings and clears that need no transfer go on, and the hit rate
  and latency are as before.

Ports, pins, the outline, the supply pins and the clock tree are those of
the release, and every change routes its nets on M2 to M5. The compact
outline changed no cell, and the 1.0 outline gained 21 cells and the fast
grade 15, on sites that held fill and decap. The 1.0 outline's
``flush_order`` flop is a scan flop on chain 8 (section Scan). Each ECO
configuration was signed off with the released configuration's limits and
goals (the specification, sections Flush order ECO and Slot write-back ECO).

The figures below come from the release runs of 1.5 on each ECO
configuration (``runs/031-release-1.5.rst``). Insertion delays, port budgets
and the hold margins to keep with the models, to the 0.5 ps step, are those
of the released configuration, given above and in section Fast grade.

==========================================  ====================  ====================  ====================
item                                        ``corinna_zc-eco``    compact ECO           fast ECO
==========================================  ====================  ====================  ====================
setup slack, SS                             +26.2 ps              +11.1 ps              +38.5 ps
hold slack, worst (``scan_en``, FF)         +4.8 ps               +5.7 ps               +5.7 ps
hold slack, FF, functional                  +13.8 ps              +12.1 ps              +13.2 ps
port register skew, ``core_clk``, SS        10.7 ps               10.3 ps               10.8 ps
full-load power at TT (workload)            90.6 mW               90.3 mW               96.5 mW
static drop, VDD and VSS                    1.27% and 1.66%       1.06% and 1.96% at    1.24% and 1.77%
                                                                  (1.2, 28.6)
placed cells                                42,611                43,170                42,536
==========================================  ====================  ====================  ====================

The compact ECO's drop is read at the outline's worst bump phase, so its
1.96% is the figure that the chip's drop budget must count.

Low-power derivative
--------------------

``corinna_zc-lp`` stops each register file's read and write clock in the
cycles that do not use that port. Its RTL is the ECO's with one more change
(the specification, section Low-power derivative), so the order of the AXI
port is that of section ECO configurations, and hits keep their rate of one
quad a cycle and their latency of 5 cycles. It is laid out as a new base on
the 1.0 outline, with the 1.0 pins and supply pins and spare islands as on
the fast grade. Its LEF equals the 1.0 LEF in outline, signal pins and
supply pins (``make GRADE=lp views-same-slot``), so it takes the 1.0 slot.
``make GRADE=lp signoff`` builds it and ``make GRADE=lp views`` writes its
views into ``build/views_lp``. The figures below come from its release run
of 1.5 (``runs/031-release-1.5.rst``).

==========================================  ==========================================
item                                        ``corinna_zc-lp``
==========================================  ==========================================
``core_clk``, ``fabric_clk``, scan shift    1,000 ps, 1,250 ps, 10 ns
port budgets                                as on 1.0: 400, 450 and 550 ps
``core_clk`` insertion delay SS, TT, FF     203.5, 149.1, 119.2 ps
``fabric_clk`` insertion delay SS, TT, FF   183.1, 131.1, 102.3 ps
port register skew SS, core and fabric      23.5 and 3.8 ps
setup slack, SS                             +28.1 ps
hold slack, FF, both modes                  +12.7 ps
placed cells                                42,925, with spare islands as on the fast grade
full-load power at TT (workload)            67.7 mW
full-load power at TT, expand owner hits    76.4 mW on the layout of release 1.4 (see below)
leakage at TT                               1.04 mW
static drop, VDD and VSS                    1.16% and 1.45% (limit 2%)
feed points of the drop analysis            the 1.0 bump sites, 264 VDD and 216 VSS
idle standard-cell power / full load        5.1%, at most 5.1% with unknown nets bounded
==========================================  ==========================================

The workload's load window reads no overflow file. The owner-hit window of
the expand run reads each overflow file at 60% of its edges, and the
derivative drew 76.4 mW there on its layout of release 1.4, against
91.6 mW for ``corinna_zc-eco`` (``runs/027-owner-hit-window-power.rst``). A chip's power budget should take
76.4 mW for a slice whose tiles own overflow blocks.

The hold margins that a chip timing the derivative with its models must
keep, in ps, the larger of the two modes:

=============================  ===============
ports                          SS, FF
=============================  ===============
``rast_valid``, ``rast_data``  8.5, 5.0
``blend_ready``                0, 0
AXI4 inputs                    6.5, 4.0
``scan_in``                    5.5, 3.5
``scan_en`` (scan shift)       0, 0
every output                   0.5, 0.5
=============================  ===============

What the chip must provide
--------------------------

- ``core_clk`` and ``fabric_clk`` at the rates above, running during reset,
  balanced against the insertion delays above
- ``core_rst_n`` and ``fabric_rst_n`` held for at least 10 ns together at
  power-up and 5 ns alone, constrained as asynchronous, the reset of the L2
  port by ``fabric_rst_n``, and link ends in the rasterizer and blending that
  are reset with the block's core domain or take the fall of ``rast_ready``
  and ``blend_valid`` as asynchronous
- an AXI4 slave port with the properties above, whose memory holds the
  surface in the layout of the interface document
- a rasterizer and a blending port that follow the valid/ready rule within
  the budgets above, and a tile assignment in which each tile belongs to one
  slice
- ``scan_en`` held at 0 in functional mode, and a test controller that runs
  both clocks in shift and capture
- on the 1.0 outline, a bump on every supply site of the LEF, and a drop
  budget that counts the block's 1.66%
- on the compact outline, 20 um bump pads on its M9 straps at any phase of
  the two 40 um bump grids, and a drop budget that counts the block's 1.96%
- for the fast grade, ``core_clk`` at 909 ps with the same rules, the
  reset bound of 0.9 ns, and the 1.0 outline's bump sites with a drop budget
  that counts the block's 1.77%
- for the low-power derivative, the same as for ``corinna_zc-eco``, and
  the 1.0 outline's bump sites with a drop budget that counts the block's
  1.45%
- production views of the register files

Open
----

- The compact outline's worst phase leaves 0.04 points of drop, and the
  bound over its cells of phase holds to about 0.006 points where a feed
  point lands on a via centre (``runs/015-compact-drop-phases.rst``).
- Paths through the register files, power and drop rest on their
  typical-only view.
- The drop rests on the assumed 20 um pads, and no dynamic drop analysis was
  run.
- The views were compared with the block only as above. The LEF has not been
  used in a chip-level place and route, the power-aware netlist has not
  been through LVS, and the models' minimum pulse widths and pin limits were
  not compared.
