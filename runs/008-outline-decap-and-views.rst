Frozen outline, decap and hand-off views
========================================

A review of the layout for hand-off found three faults (R19 to R21 in the
design review) and asked for the views that chip integration builds on:

- The floorplan stage sized the die from each netlist's cell area, so every
  netlist change moved the outline. The die is now fixed at 143.532 x
  96.660 um, the derivation is in the specification, and the floorplan check
  fails on any other die (its bad case now reports ``outline.die``).
- The rows held plain fillers only. The router stage now places 60 pF of
  decap before detailed routing, guided by a static drop analysis of the
  slow corner, and the finish stage fills the rest with plain fillers.
- Sign-off's feed points were a hand copy of the grid stage's output. The
  grid stage now writes them as a ``[power]`` table that the sign-off
  configuration includes.

The locked limits gained the die area (at most 13,880 um2) and the two hit
streams (at least 1,000 quads per 1,000 cycles each). The run before these
changes, on the earlier layout, already met all three.

Decap
-----

The first trial placed 45 pF (15,104 cells, 2,557 um2). Setup and hold at
the end of the flow moved by under 3 ps, and the router took 15 s as
before. The specification's estimate of the charge of a clock edge asks for
far more than the free rows hold, so the second trial placed 60 pF, about
60% of the 5,490 um2 left free after the ECO stage, and kept the rest for
repair cells::

    route: 19209 decap cells, 3382.1 um2, 60.0 pF, 204 take L or SL

The drop analysis puts most of the decap beside the register-file columns,
where the static drop is worst. In 12 x 12 um bins it holds 50 to 98 um2 a
bin next to the columns and 15 to 25 um2 in the south-west. The whole
sign-off of this layout passed::

    PASS  placement    4 of 4 items passed, 39 s
    PASS  routing      6 of 6 items passed, 488 s
    PASS  drc          3 of 3 items passed, 587 s
        note: the deck ran on 36 of the die's 150 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 646 s
    SIGNOFF PASS corinna_zc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO stage's hold repair inserted 243 buffers where it had inserted 698
on the earlier layout, because the detailed routes changed around the decap,
so the block has 455 fewer placed cells.

============================  ===================  ===================
figure                        before (earlier      after (60 pF)
                              layout, new lock)
============================  ===================  ===================
decap                         none                 60 pF, 19,209 cells
setup slack, SS               +26.2 ps             +26.2 ps
hold slack, FF                +14.5 ps             +13.7 ps
hold slack, SS                +41.0 ps             +31.5 ps
placed cells                  43,059               42,604
utilization                   59.1%                58.9%
power at TT, full load        90.62 mW             90.59 mW
leakage at TT                 1.044 mW             1.044 mW
static drop, VDD and VSS      1.27%, 1.66%         1.27%, 1.66%
router violations, DRC        0, 0                 0, 0
stock DRC markers, unjudged   34,304               34,302
die                           143.532 x 96.660 um  143.532 x 96.660 um
============================  ===================  ===================

The kit's Liberty has no view of the decap cells, so their gate leakage is
in neither the leakage nor the power figure, and the idle-to-full-load
ratio of the own power check cannot show them either. The DRC deck ran on
36 of the 150 windows, so most decap cells were not checked by it.

Views
-----

``make views`` builds the GDS, LEF, Liberty models, netlists, SPEF and
standalone SDC into ``build/views`` in about 90 seconds, a session each, on
four threads. ``make views-compare`` then passed 20 items. Its sign-off
parasitics item failed once, as it should, when it was run against the
parasitics that the earlier layout's sign-off had left::

    FAIL parasitics.signoff: the same as sign-off's FF.spef, SS.spef, TT.spef, except FF.spef, SS.spef, TT.spef

The router's own extraction read about 10% more capacitance than sign-off's
(median over 44,300 nets) and gave +16.6 ps of setup at SS where sign-off
read +26.2 ps, so the SPEF views come from the extractor that sign-off
uses. Written with both corners loaded, the FF model took the SS minimum
period (973.8 ps for 644.1 ps) and 34 of its setup figures were up to
3.6 ps optimistic, which the comparison caught, so each model is written in
a session of its own.

Whole sign-off
--------------

The committed flow rebuilt the same final DEF as the second trial, byte for
byte. The whole run with ``--record`` on commit eefb4da took 13 minutes 6
seconds::

    PASS  bench        16 of 16 items passed, 84 s
    PASS  slack        36 of 36 items passed, 144 s
    PASS  drc          3 of 3 items passed, 541 s
    PASS  gatesim      24 of 24 items passed, 549 s
    PASS  mutants      2 of 2 items passed, 605 s
    PASS  clocks       16 of 16 items passed, 778 s
    SIGNOFF PASS corinna_zc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The views comparison, the equivalence of the final netlist and the own
checks on the same build passed::

    compare_views: 20 passed, 0 failed
    SCAN PASS 16 chains, 777 shifts at 10 ns
    RESET PASS 7 control outputs known after every release
    power PASS: idle standard-cell power is 3.8% of full load, within 15%
    census PASS: no excluded cell, SLVT 1.3% of 42604 instances

The bench now has the two reopen cases, and the mutant check left the same
five survivors (27 of 30 and 18 of 20 caught).

Not checked
-----------

- No dynamic drop analysis was run, so the decap's effect on droop is an
  estimate of the specification.
- The LEF has not been used in a chip-level place and route, and the
  power-aware netlist has not been through LVS.
