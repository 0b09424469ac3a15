Release 1.1
===========

Release 1.1 is commit 1d47ef3. It adds the compact outline with its spare
cells, times ``scan_en`` in scan shift on both outlines and repairs the 1.0
layout for it, and gives the chip the hold margins of the models.

Clean clone
-----------

Commit 7f38f83 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record`` rebuilt synthesis, the 1.0
layout to the GDS, the whole sign-off, the views and their comparison, the
equivalence of the final netlist and the own checks in 2,130 s. ``make
OUTLINE=compact signoff SIGNOFF_FLAGS=--record`` did the same for the
compact outline on the same synthesis in 3,571 s, while DRC seed runs (below)
shared the machine::

    SIGNOFF PASS corinna_zc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS corinna_zc-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two final DEFs equal those of the layouts that the earlier runs of this
release read (sha256 ``f875210bd0f4...`` and ``e773cd3a764a...``), so the
drop runs at every bump phase (``013-compact-signoff.rst``) hold for this
build.

The compact outline's views then stopped at their flat timing::

    Error: views.tcl, 418 views: .../corinna_zc_ss.spef leaves drivers of corinna_zc.v without parasitics
    Found 258 unannotated drivers.

Of those 258, 250 were the open outputs of the spare gates and 8 the unread
inputs that the step already passed. A spare output drives no net, so there
is nothing to extract. The step now passes a driver pin that has no net,
and commit 1d47ef3 holds that change and the recorded figures. The clone was
moved to 1d47ef3, which changes nothing that the layouts read, and the
compact views, their comparison (20 passed, 0 failed), the equivalence of
the final netlist and the own checks then passed.

Own checks
----------

======================================  ===================================  ===================================
check                                   1.0 outline                          compact outline
======================================  ===================================  ===================================
equivalence of the final netlist        equivalent (exit 0)                  equivalent (exit 0)
scan shift, every chain                 16 chains, 777 shifts at 10 ns       16 chains, 780 shifts at 10 ns
four-state reset                        7 control outputs known              7 control outputs known
idle standard-cell power / full load    3.8%                                 3.9%
census, final netlist                   no excluded cell, SLVT 1.3% of       no excluded cell, SLVT 2.0% of
                                        42,590                               43,170, 325 spares
views against the block                 20 passed, 0 failed                  20 passed, 0 failed
======================================  ===================================  ===================================

The compact census lists the spares by master: 50 each of ``NAND2x1``,
``NOR2x1``, ``INVx2`` and ``SDFHx1``, and 25 each of ``AOI22x1``,
``OAI22x1``, ``XOR2x1``, ``BUFx2`` and ``TIELOx1``, all RVT. The spare
flops add 50 flops to the chains, which hold 517 to 524 flops each. Spare
flops sit behind their unit's root clock gate, and the idle ratio moved by
0.1 points.

Release runs
------------

``signoff run CONFIG --release`` then ran on each build at commit 1d47ef3,
one after the other, and passed the release bars with ``tb/pending``
empty and nothing left unrun. Each record check held all 24 recorded
figures to ``signoff.csv``::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS corinna_zc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  goals        6 of 6 items passed, 0 s
        pass die_area_um2: 11764 (at most 13880)
        pass die_area_um2: 11764 (at most 11800)
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS corinna_zc-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

They took 1,973 s and 1,148 s. ``make release-records`` wrote the bench
table, the report excerpts and the census of each run into
``release-1.1/`` and ``release-1.1-compact/``.

Scan enable
-----------

The release review found hold on ``scan_en`` missed by 75.9 ps once scan
shift timed it (``010-release-review-1.0.rst``). The ECO stage now buffers
the port (``scan_enable_port_buffer``), repairs the slew of the tree, and
runs its hold repair with the case analysis on ``scan_en`` lifted, since
functional mode gives it the same minimum delay from the registers' mean
clock arrival as scan shift. On the compact outline that stage also found
the tree split by setup repair into one net of 46 SE pins at 0.39 ns
(``011-compact-floorplan.rst``). The worst ``scan_en`` slacks, from the
endpoint slacks of each run's ``timing/scan_shift/CORNER/sta.tsv``:

=======================  ======  ===========================  ==================  ==================
endpoints                corner  1.0 layout of release 1.0    1.0 outline, 1.1    compact outline
=======================  ======  ===========================  ==================  ==================
flop scan enables        SS      5.130 ns, -75.9 ps           5.097 ns, +37.8 ps  4.725 ns, +31.4 ps
flop scan enables        FF      5.544 ns, -54.9 ps           5.526 ns, +4.8 ps   5.372 ns, +5.7 ps
clock gate test enables  SS      5.084 ns, +374.2 ps          5.052 ns, +408 ps   4.703 ns, +406 ps
clock gate test enables  FF      5.505 ns, +189.7 ps          5.487 ns, +206 ps   5.353 ns, +204 ps
=======================  ======  ===========================  ==================  ==================

Each cell gives setup, then hold. On the 1.0 outline the change cost
nothing elsewhere: setup at SS stayed +26.2 ps, functional hold at FF moved
from +13.7 to +13.8 ps, and the placed cells went from 42,604 to 42,590.

Figures
-------

====================================  ==================  ====================  ====================
figure                                release 1.0         1.0 outline, 1.1      compact outline
====================================  ==================  ====================  ====================
die area                              13,873.8 um2        13,873.8 um2          11,764.3 um2
utilization of the core               58.9%               58.9%                 70.3%
placed cells                          42,604              42,590                43,170
setup slack, SS                       +26.2 ps            +26.2 ps              +11.2 ps
hold slack, FF, functional            +13.7 ps            +13.8 ps              +12.1 ps
hold slack, all modes                 +13.7 ps            +4.8 ps               +5.7 ps
static drop, VDD and VSS              1.27%, 1.66%        1.27%, 1.66%          1.41%, 1.72%
power at TT, full load                90.6 mW             90.6 mW               90.3 mW
decap                                 60 pF               60 pF                 38 pF
spare cells                           none                none                  325
idle / full load                      3.8%                3.8%                  3.9%
SLVT share, final netlist             1.3%                1.3%                  2.0%
timed endpoints                       35,364              43,678                43,828
====================================  ==================  ====================  ====================

Release 1.0 did not time ``scan_en``, so its figure for all modes is its
functional one. The compact drop is at the worst phase of the chip's bump
grids, (20, 30), where the sign-off configuration is fed.

DRC windows
-----------

The sign-off DRC deck checks 36 windows a run, drawn by ``--seed N`` and
weighted toward windows with many logic cells (``010-release-review-1.0.rst``).
We ran ``signoff run CONFIG --only drc --seed N --out build/signoff/drc-OUTLINE-N``
on each release layout of the clean clone, at most four at once. The window
of each file in a run's ``drc/`` folder was read from the bounding box of its
via layers, on the deck's grid of 15 x 10 windows (1.0 outline) and 14 x 9
windows (compact outline).

On the 1.0 outline every seed drew the same 36 windows as on the layout of
the release review, so we ran the 16 seeds that had covered its 136
windows (chosen greedily from its seeds 1 to 33), and seeds 3, 4 and 23.
On the compact outline we ran seeds 1 to 16. Every run passed with no judged
marker::

    PASS  drc          3 of 3 items passed, 463 s
        note: the deck ran on 36 of the die's 150 windows; --seed draws others
        note: 34940 markers lie in 13 rules that stock blocks break too, and are not judged

==========================================  ====================  ====================
figure                                      1.0 outline           compact outline
==========================================  ====================  ====================
seeds run                                   1 to 5, 7 to 11, 15,  1 to 16
                                            17 to 20, 23, 30, 33
runs passed                                 18 of 18              16 of 16
time of one run, with others alongside      225 to 1,068 s        303 to 1,067 s
windows checked                             136 of 150            110 of 126
==========================================  ====================  ====================

Coverage after each seed of the compact outline: 36, 58, 69, 79, 92, 99,
102, 103, 106, 108, 110, then 110 for seeds 12 to 16.

The windows that no seed drew hold little or no logic:

- 1.0 outline, 14 windows: nine over the register-file columns (columns 4
  and 10 of the grid), the two west corners (0, 0) and (0, 9), and (5, 9),
  (8, 9), (9, 9) and (13, 9) on the north edge, the same as in the release
  review.
- Compact outline, 16 windows: every one of them lies over a register-file
  column or at its edge (x 28.5 to 47.4 um and 75.9 to 104.4 um, y 29.5 to
  88.6 um).

The register files have no drawn layout, so those windows hold their empty
cells, the grid and the wires over them. A window without logic is drawn
about once in a hundred seeds, so more seeds would add one only now and
then, and the runs were stopped there.

Not checked
-----------

- Windows of the DRC deck that no seed drew (above) were not checked by it.
- The compact outline's drop was run at phases on a 10 um step and at 5 um
  around the two worst, not between them (``013-compact-signoff.rst``).
- No metal-only fix has been made with the spare cells, so their use was not
  routed or signed off.
- Every figure on a path through the register files, and power and drop,
  rests on their typical-only view.
- ``.ci/run`` was run from a clean clone of commit 167ce31, which differs
  from 1d47ef3 in documents and records only, with an empty HOME, and passed
  in 490 s (``ci: 8 passed, 0 failed``). It was not run on 1d47ef3 itself.
