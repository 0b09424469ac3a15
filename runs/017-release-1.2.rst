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

The DRC deck checks 36 windows a run, drawn by ``--seed N`` and weighted
toward windows with logic. We ran ``signoff run signoff/corinna_zc_fast.toml
--only drc --seed N`` on the grade's layout (final DEF ``72c9898877b5``), two
or three at a time beside the other runs, for seeds 1 to 24, 30 and 33.
``scripts/drc_windows.py`` reads each run's ``drc/`` folder and places each
file on the deck's grid of 15 x 10 windows by the bounding box of its via
layers. It reports coverage and judges nothing, so it has no bad case, but it
stops on a run without a DRC result or a DEF master without a size. Every run passed with no judged marker, in 535 to 740 s, and with
32,000 to 37,000 markers in the rules that stock blocks break too.

Coverage after each seed was 36, 58, 69, 81, 95, 102, 106, 111, 116, 119,
120, 122, 123, 125, 127, 127, 128, 130, 131 and 134, and it stayed at 134 of
150 for seeds 21 to 24, 30 and 33. The 16 windows that no seed drew hold 65
logic cells at most: ten over the register-file columns (columns 4 and 10 of
the grid), the two west windows (0, 8) and (0, 9), and (12, 8), (5, 9), (8, 9)
and (9, 9) at the north edge. The register files have no drawn layout, so
those windows hold their empty cells, the grid and the wires over them.

Not checked
-----------

- Every figure on a path through the register files rests on their
  typical-only Liberty view, derated 10%, so it is an estimate. So are power
  and drop.
- The static drop assumes 20 um bump pads (``005-ir-drop.rst``), and the
  compact outline's bound over its cells of phase holds to about 0.006
  points where a feed point lands on a via centre.
- The DRC deck's draw favours windows with logic, so some windows of each
  die were never drawn (above, and ``014-release-1.1.rst``).
