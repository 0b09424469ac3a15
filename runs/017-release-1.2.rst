Release 1.2
===========

Release 1.2 is commit e62e792. It adds the speed grade ``corinna_zc-fast``
(``016-fast-grade.rst``), the bound of the compact outline's drop over every
cell of bump phase (``015-compact-drop-phases.rst``), the idle check's bound
on unknown nets and the grade's reset reopen bench. The RTL and the 1.0 and
compact layouts are those of release 1.1.

Clean clone
-----------

Commit e62e792 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--release`` ran for each configuration, one
after the other: synthesis, the layout to the GDS, the whole sign-off with
the release bars, the views and their comparison, the equivalence of the
final netlist and the own checks. Each record check held all 24 recorded
figures to ``signoff.csv``, and ``tb/pending`` was empty::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS corinna_zc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS corinna_zc-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS corinna_zc-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The three took 1,897 s, 1,460 s and 1,532 s, with DRC seed runs and a CI
run sharing the machine for part of the time. The grade's goals include
``period_ns`` at most 0.909 beside the locked ones.

The final DEFs and netlists of the released configurations hash as at
release 1.1, and the grade's equals the layout of its recording run:

==================  ================  ================
configuration       final DEF         final netlist
==================  ================  ================
``corinna_zc``      ``f875210bd0f4``  ``bd601b3ba5ad``
compact             ``e773cd3a764a``  ``67c533f473b2``
fast grade          ``72c9898877b5``  ``2c8a1d6a694a``
==================  ================  ================

``make release-records RELEASE=1.2`` wrote the bench table, the report
excerpts and the census of each run into ``release-1.2/``,
``release-1.2-compact/`` and ``release-1.2-fast/``.

Own checks
----------

======================================  ====================  ====================  ====================
check                                   1.0 outline           compact outline       fast grade
======================================  ====================  ====================  ====================
equivalence of the final netlist        equivalent (exit 0)   equivalent (exit 0)   equivalent (exit 0)
scan shift, every chain                 16 chains, 777        16 chains, 780        16 chains, 781
                                        shifts at 10 ns       shifts at 10 ns       shifts at 10 ns
four-state reset                        7 outputs known       7 outputs known       7 outputs known
idle standard-cell power / full load    3.8%, at most 3.9%    3.9%, at most 4.0%    4.3%, at most 4.6%
census, final netlist                   SLVT 1.3% of 42,590   SLVT 2.0% of 43,170   SLVT 8.9% of 42,521
views against the block                 20 passed, 0 failed   20 passed, 0 failed   20 passed, 0 failed
LEF against the 1.0 LEF                 \-                    \-                    7 passed, 0 failed
======================================  ====================  ====================  ====================

The idle check runs the workload at the configuration's core period and
counts the nets that the trace leaves unknown at a bound, which the second
figure gives. Every one of them lies behind the register files' read data.
The census found no excluded cell in any netlist, and the grade's 416 spares
are 64 each of ``NAND2x1``, ``NOR2x1``, ``INVx2`` and ``SDFHx1`` and 32 each
of the other five masters.

Figures
-------

====================================  ====================  ====================  ====================
figure                                1.0 outline           compact outline       fast grade
====================================  ====================  ====================  ====================
core clock                            1,000 ps              1,000 ps              909 ps
setup slack, SS                       +26.2 ps              +11.2 ps              +39.2 ps
hold slack, FF, functional            +13.8 ps              +12.1 ps              +13.2 ps
hold slack, all modes                 +4.8 ps               +5.7 ps               +5.7 ps
static drop, VDD and VSS              1.27%, 1.66%          1.41%, 1.72%          1.24%, 1.77%
power at TT, full load                90.6 mW               90.3 mW               96.5 mW
placed cells                          42,590                43,170                42,521
spare cells                           none                  325                   416
SLVT share, final netlist             1.3%                  2.0%                  8.9%
timed endpoints                       43,678                43,828                43,870
====================================  ====================  ====================  ====================

The compact drop is that of phase (20, 30), where its configuration is fed.
Its worst phase reads VSS 1.96% (``015-compact-drop-phases.rst``).

Continuous integration
----------------------

``.ci/run`` from a clean clone of commit fde1a7b with an empty ``HOME``
passed (``ci: 10 passed, 0 failed``) in 1,115 s, with the release runs
sharing the machine. It now places the grade through its spares stage and
runs its floorplan check, its reopen bench and bad case, the same-slot bad
case and its early sign-off.

DRC windows
-----------

The sign-off DRC deck checks 36 of the die's 150 windows a run, and
``--seed N`` draws another set, weighted toward windows with much signal
wiring. We ran ``signoff run signoff/corinna_zc_fast.toml --only drc --seed N
-j 3 --out build/signoff/drc-fast-N`` on the grade's layout (final DEF sha256
``72c9898877b5...``, GDS ``996dee177abc...``), two at a time while another
whole sign-off run shared the machine.

``scripts/drc_windows.py`` places each window file of a run's ``drc/`` folder
on the deck's grid of 15 x 10 windows of 9.569 x 9.666 um, from the bounding
box of its vias, and prints the coverage after each seed and the windows that
no seed drew, with what lies in them::

    python3 scripts/drc_windows.py --def build/layout_fast/final/corinna_zc.def \
      --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef ... build/signoff/drc-fast-*

The LEFs are the three cell libraries and the two register files. The script
fails a run whose drc check did not pass, that read another DEF, or whose
folder lacks a window file that the deck reports. With ``window34.gds`` taken
out of the folders of seeds 14 and 28 it named both missing files, put
coverage at 133 and listed window (3, 7) as never drawn. On the release 1.1
runs of both outlines it gave the coverage of that record, 136 of 150 and
110 of 126.

We started with the 18 seeds that covered 136 windows of the 1.0 layout
(Release 1.1, DRC windows). The grade's wiring differs, so a seed shares only
31 to 35 of its 36 windows with the same seed on the 1.0 layout, and those 18
seeds covered 133 windows here. We then ran seeds 6, 12 to 14, 16, 21, 22,
24 to 29, 31 and 32. Of those only seeds 14 and 28 drew a window that the
first 18 had not, (3, 7), and in seed order seeds 21 to 33 added none, so we
stopped at 33 seeds and 134 windows. Every run passed with no judged marker::

    PASS  drc          3 of 3 items passed, 604 s
        note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
        note: the deck ran on 36 of the die's 150 windows; --seed draws others
        note: 34610 markers lie in 13 rules that stock blocks break too, and are not judged

Seeds 4, 6, 9, 24 and 26 drew window (10, 3), which holds 11 markers of
``GATE.S.1`` just south of the overflow register file of lane 3, so their
stock markers lie in 14 rules. ``GATE.S.1`` is a stock rule of the kit's
cells, and the 1.0 layout showed 11 of them in window (9, 3), just south of
that of lane 2.

==========================================  ====================  ====================
figure                                      1.0 outline, 1.1      fast grade
==========================================  ====================  ====================
seeds run                                   1 to 5, 7 to 11, 15,  1 to 33
                                            17 to 20, 23, 30, 33
runs passed                                 18 of 18              33 of 33
time of one run, with others alongside      225 to 1,068 s        535 to 740 s
stock markers of one run, not judged        31,923 to 37,185      32,076 to 37,089
windows checked by the 18 seeds of 1.1      136 of 150            133 of 150
windows checked                             136 of 150            134 of 150
==========================================  ====================  ====================

Coverage after each seed of the fast grade, in seed order: 36, 58, 69, 81,
95, 102, 106, 111, 116, 119, 120, 122, 123, 125, 127, 127, 128, 130, 131,
134, then 134 for seeds 21 to 33.

The 16 windows that no seed drew hold little logic and little wiring. The
median window holds 312 logic cells and 2,863 segments of signal wire (logic
cells leave out fill, decap and taps, and each routed segment of a signal net
is counted at its midpoint):

=========================  ===========  =============  ========================================================
windows                    logic cells  wire segments  what lies there
=========================  ===========  =============  ========================================================
(4, 4), (4, 5)             0, 0         180, 190       overflow register files of lanes 0 and 1
(10, 4), (10, 5)           0, 0         74, 62         overflow register files of lanes 2 and 3
(10, 6)                    0            40             the seam between both register files of lanes 2 and 3
(4, 8), (4, 9)             0, 0         72, 9          record register files of lanes 0 and 1, to the north edge
(10, 7), (10, 8), (10, 9)  0, 0, 0      37, 32, 10     record register files of lanes 2 and 3, to the north edge
(5, 9), (9, 9)             52, 57       203, 206       north edge beside the record register files, with 42 tie
                                                       cells of their inputs each, fill and decap
(0, 8)                     1            20             west edge, decap and fill with one port buffer
(0, 9)                     9            25             north-west corner, nine spare cells and fill
(8, 9)                     7            100            north edge, output port buffers among fill and decap
(12, 8)                    65           468            decap over 87% of its area
=========================  ===========  =============  ========================================================

Twelve of these also went undrawn on the 1.0 layout. Here (4, 4), (4, 9),
(0, 8) and (12, 8) were left out, while (0, 0) and (13, 9) were drawn. The
register files have no drawn layout, so the ten windows over them hold the
grid and the wires that cross them.

Not checked
-----------

- Every figure on a path through the register files rests on their
  typical-only Liberty view, derated 10%, so it is an estimate. So are power
  and drop.
- The static drop assumes 20 um bump pads (``005-ir-drop.rst``), and the
  compact outline's bound over its cells of phase holds to about 0.006
  points where a feed point lands on a via centre.
- The DRC deck's draw favours windows with much signal wiring, so some
  windows of each die were never drawn (above, and ``014-release-1.1.rst``).
