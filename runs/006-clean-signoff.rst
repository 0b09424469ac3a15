Clean rebuild and sign-off
==========================

We ran ``make signoff`` in a fresh clone of commit 0d6db6e with an empty
build folder. It synthesized the RTL, took it through floorplan, scan, place,
clock trees, routing, the ECO stage and the finish to the GDS, ran the whole
sign-off, and then the project's own checks on the final netlist and the
parasitics that sign-off extracted. The proof of the final netlist against
the RTL (``make equivalence-final``) was added to the target afterwards and
run in the same clone on the same netlist.

The sign-off figures equal those of the last run in the working tree to the
last digit, and the ``record`` check held them to ``runs/signoff.csv``::

    PASS  structure    7 of 7 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  slack        36 of 36 items passed, 210 s
    PASS  lvs          7 of 7 items passed, 336 s
    PASS  routing      6 of 6 items passed, 506 s
    PASS  gatesim      24 of 24 items passed, 755 s
    PASS  drc          3 of 3 items passed, 761 s
    PASS  mutants      2 of 2 items passed, 780 s
    PASS  ir           2 of 2 items passed, 840 s
    PASS  clocks       16 of 16 items passed, 1137 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS corinna_zc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks printed::

    SCAN PASS 16 chains, 776 shifts at 10 ns
    RESET PASS 7 control outputs known after every release
    power PASS: idle standard-cell power is 3.8% of full load, within 15%
    census PASS: no excluded cell, SLVT 6.2% of 34398 instances
    census PASS: no excluded cell, SLVT 9.4% of 38488 instances
    census PASS: no excluded cell, SLVT 1.5% of 42081 instances

The reset check ran on the RTL and on the synthesized netlist, and the three
census lines are the synthesized, placed and final netlists. Idle power is
0.53 mW of standard-cell power against 13.9 mW under the workload's full
load, at the typical corner, both from the final netlist and its extracted
parasitics.

=====================  ============  ============
figure                 before (005)  clean (006)
=====================  ============  ============
setup slack, SS        +26.5 ps      +26.5 ps
hold slack, FF         +14.7 ps      +14.7 ps
static drop, VSS       1.66%         1.66%
placed cells           42,081        42,081
idle / full load       not run       3.8%
=====================  ============  ============

Not run here: ``make model``, ``make bench-depths`` and
``make bench-four-state``, which run outside this target and passed on the
working tree at the same RTL.
