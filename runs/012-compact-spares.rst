Spare cells on the compact outline
==================================

The compact outline carries spare cells, so that a later fix can be made in
metal alone. The base outline of release 1.0 has none, and its final DEF is
unchanged by this work (sha256 ``673115871398...``, before and after
``make layout``).

Islands
-------

An island stands at each point (10 + 20 i, 10 + 20 j) um from the die's
lower-left corner that a row holds. The rows stop 1.08 um from every register
file, so the three points that fall in the lane 2 and 3 column are dropped,
and 25 of the 28 points in the core carry an island. Each island holds:

==========================  =====  ==========================================
master                      count  use
==========================  =====  ==========================================
``NAND2x1_ASAP7_75t_R``     2      spare gate
``NOR2x1_ASAP7_75t_R``      2      spare gate
``INVx2_ASAP7_75t_R``       2      spare gate
``AOI22x1_ASAP7_75t_R``     1      spare gate
``OAI22x1_ASAP7_75t_R``     1      spare gate
``XOR2x1_ASAP7_75t_R``      1      spare gate
``BUFx2_ASAP7_75t_R``       1      spare gate
``TIELOx1_ASAP7_75t_R``     1      ties every spare input of the island low
``SDFHx1_ASAP7_75t_R``      2      spare flop, on a scan chain
==========================  =====  ==========================================

None of these masters is on the excluded list. Every instance and tie net is
named ``spare_x<i>y<j>_...``, for example ``spare_x2y1_nand2_0`` and
``spare_x2y1_low``.

The flops and the tie cell go in during the scan stage, after its first
global placement and before the stitching, so the chains take them in by
location. A spare flop's clock was first the net of the nearest register, which put
it behind the root gate of the unit that it would serve, but also behind any
leaf gate of that register (see below). The gates go in by
the spares stage (``make OUTLINE=compact spares``) after placement, and the
clock tree starts from that stage's database. The spare flops get
``dont_touch`` only after the tree is built, because the tree builder stops
at a held flop.

Two things did not work as first planned:

- Spare flops placed PLACED at their points were moved by the placement
  stage's global placement, island x2y1 by 24 um to (25.5, 47.8) um. The
  flops and the tie cell are now FIRM on free sites of the point's row.
- Repair in the placement stage gave each load of a spare tie net a tie cell
  of its own (``net4842`` fed one flop's D), which broke the naming of the
  tie nets. The tie cells and nets are now held from the scan stage on, and
  the spares stage frees the nets only while it connects the gates.

Reach
-----

The floorplan check derives its bound from the grid. Inside the grid no point
is more than 14.1 um from an island (half the diagonal of a 20 um cell). The
last row of islands stands 17.5 um below the core's top edge, and beside the
lane 2 and 3 column, where three islands are dropped, the farthest point of
the rows is 21.7 um from a grid point. An island's centre may stand up to
2 um off its point, so the bound is 23.7 um.

Results
-------

===================================================  =====================================
check                                                result
===================================================  =====================================
``make OUTLINE=compact check-floorplan``             42 passed, 0 failed
``make OUTLINE=compact check-floorplan-spares-bad``  failed as expected
``make OUTLINE=compact cts``                         passed, setup +11.3 ps, hold +15.0 ps
``make OUTLINE=compact check-scan``                  SCAN PASS, 16 chains, 780 shifts
``make OUTLINE=compact equivalence-placed``          proved, exit 0
census of ``spares.v``                               PASS, 325 spare cells
base ``make layout``                                 final DEF unchanged
===================================================  =====================================

The scan and equivalence runs took ``build/layout_compact/spares/spares.v``.
From the reports::

    PASS spares.grid: 25 islands for 25 grid points at 20 um from 10 um, farthest 1.53 um from its point (limit 2)
    PASS spares.reach: 8298 registers, the farthest 19.71 um from an island, bound 23.74 um
    PASS spares.scan: 50 spare flops, 0 off a chain or the scan_en tree []
    SCAN PASS 16 chains, 780 shifts at 10 ns
    census PASS: no excluded cell, SLVT 9.4% of 39296 instances

The chains hold 8,348 flops, 50 more than before, at 517 to 524 flops a
chain. The farthest register is ``u_result.entry[128]``, next to island
x6y3.

Setup is the flow's estimate at SS. The spares took 12 ps off the placed
figure, and 4 ps of that remain after the tree's repair.

===================  ===============  ===============
compact layout       without spares   with spares
===================  ===============  ===============
placed setup, SS     -25.8 ps         -37.7 ps
setup after tree     +15.6 ps         +11.3 ps
hold after tree      +15.0 ps         +15.0 ps
placed utilization   66.4%            66.7%
===================  ===============  ===============

Spare flops behind a leaf gate
------------------------------

The first whole sign-off run of the compact layout failed its equivalence
check on the twelve spare flops of the south row of islands::

    ERROR equiv        5 of 6 items passed, 147 s
        error registers: 12 of 8341 registers' next states are undecided: spare_x0y0_flop_0,
        spare_x0y0_flop_1, spare_x1y0_flop_0, spare_x1y0_flop_1, spare_x2y0_flop_0 and 7 more

Their nearest registers were words of the fill buffer (ten flops) and of
the command FIFO (two), so they were clocked by the leaf gates
``u_bridge.u_fill_fifo.u_storage_gate`` and
``u_bridge.u_command_fifo.u_storage_gate``, which open only when the buffer
takes a word. A spare flop there would be no use to a fix, whose
register wants its unit's clock, not the buffer's write. The scan stage now
walks back from the nearest register's clock net through leaf gates to the
unit's root gate, or to the clock port's net where the unit has none. The
check then passed on a trial layout of the change::

    PASS  equiv        6 of 6 items passed, 70 s

==================================  ==========================  ==========================
spare flop clocks                   nearest register's net      unit's root clock
==================================  ==========================  ==========================
behind a leaf gate                  12                          0
on a root gate's tree               36                          46
on the free-running core clock      2                           4 (input stage islands)
sign-off equivalence                12 undecided                passed
setup, flow, SS (end of ECO)        +28.9 ps                    +19.7 ps
hold, flow, FF (end of ECO)         +10.9 ps                    +12.6 ps
==================================  ==========================  ==========================

Open
----

- The compact layout was not routed, and no sign-off group was run on it.
- After the clock tree's setup repair, five branches of the scan enable tree
  carry more than 32 loads, up to 49, against the placement stage's limit. The compact layout
  without spares shows the same (45 loads), so it comes from that repair, not
  from the spares. The floorplan check reads the spares stage's DEF, before
  the tree, and does not see it.
- A single missing island inside the grid leaves its registers about 20 um
  from the next one, within the bound, so only ``spares.grid`` catches it.
- The spare gates are PLACED, so later legalization may move them a few
  sites. The flops and tie cells stay FIRM.
