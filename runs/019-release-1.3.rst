Release 1.3
===========

Release 1.3 is commit 9b2fc4e. It adds the ECO ``flush_order`` on the
released database of each configuration (``018-flush-order.rst``) and the
three ECO configurations that sign it off. The frozen RTL, the flow scripts,
the locked bench and the released configurations are those of release 1.2.

Clean clone
-----------

Commit 9b2fc4e was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--release`` ran for each ECO configuration,
one after the other (``OUTLINE=compact``, ``GRADE=fast``, then the 1.0
outline): synthesis of the released RTL and the layout to the released GDS,
the patched copies and their synthesis, the ECO stages, the whole sign-off
with the release bars, the views and their comparison, the equivalence of
the ECO's final netlist with the patched RTL and the own checks. Each run's
record check held all 24 recorded figures to ``signoff.csv``, and
``tb/pending`` was empty::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS corinna_zc-compact-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    SIGNOFF PASS corinna_zc-fast-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    SIGNOFF PASS corinna_zc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The three took 23, 21 and 20 minutes from the make call to the last own
check. Their goals hold the released configuration's own (the compact die at
most 11,800 um2, the grade's ``period_ns`` at most 0.909) beside the ECO's
targets, and their frozen checks passed every item:

==================  =====================================================  =====================
configuration       frozen items, each with 0 changes                      ECO figures
==================  =====================================================  =====================
``corinna_zc-eco``  ports, pins, pin order, outline, placement, clock      8 cells added, 14
                    tree (the new flop listed), M8, M9, V8                 nets rerouted
compact, fast       ports, pins, pin order, outline, base layers, clock    0 added, 0 removed,
                    tree, M6 to M9, V5 to V8                               14 nets rerouted
==================  =====================================================  =====================

The released databases that the ECOs started from hash as at release 1.2,
and the ECO DEFs equal those of the main build on which the DRC windows were
run (``018-flush-order.rst``):

==================  ================  ================  ================  ================
configuration       released DEF      released netlist  ECO DEF           ECO netlist
==================  ================  ================  ================  ================
1.0 outline         ``f875210bd0f4``  ``bd601b3ba5ad``  ``452398c47fdb``  ``77dc441209e0``
compact outline     ``e773cd3a764a``  ``67c533f473b2``  ``53e2999610bd``  ``fddb2bf03509``
fast grade          ``72c9898877b5``  ``2c8a1d6a694a``  ``41a6eeb49d7e``  ``b422e7f11214``
==================  ================  ================  ================  ================

``make release-records`` wrote the bench table, the report excerpts and the
census of each run into ``release-1.3-eco/``, ``release-1.3-compact-eco/``
and ``release-1.3-fast-eco/``.

Released configurations
------------------------

From the same clone, ``make ECO=none signoff SIGNOFF_FLAGS=--release`` then
ran on each released configuration, which reused the released layouts that
the ECOs had built. Each gave SIGNOFF PASS with the release bars, held its
24 recorded figures to ``signoff.csv``, and passed every own check (the same
figures as at release 1.2, ``017-release-1.2.rst``)::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS corinna_zc-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS corinna_zc-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS corinna_zc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

They took 19, 20 and 19 minutes, and their records are in
``release-1.3/``, ``release-1.3-compact/`` and ``release-1.3-fast/``.

Own checks
----------

======================================  ====================  ====================  ====================
check                                   1.0 ECO               compact ECO           fast ECO
======================================  ====================  ====================  ====================
equivalence with the patched RTL        equivalent (exit 0)   equivalent (exit 0)   equivalent (exit 0)
scan shift, every chain                 16 chains, 777        16 chains, 780        16 chains, 781
                                        shifts at 10 ns       shifts at 10 ns       shifts at 10 ns
four-state reset                        7 outputs known       7 outputs known       7 outputs known
idle standard-cell power / full load    3.8%, at most 3.9%    3.9%, at most 4.0%    4.3%, at most 4.6%
census, final netlist                   SLVT 1.3% of 42,598   SLVT 2.0% of 43,170   SLVT 8.9% of 42,521
views against the block                 20 passed, 0 failed   20 passed, 0 failed   20 passed, 0 failed
======================================  ====================  ====================  ====================

The scan shift runs the chains of the released layouts, on which the spare
flops of the compact and fast ECOs stay. The 1.0 ECO's new flop is on no
chain, so the shift does not reach it. The census still counts the 8 spare
cells that the ECO uses among the spares.

Figures
-------

Before is the released configuration's release 1.2 run (``017-release-1.2.rst``),
and the compact outline's drop before is its run at the same phase,
(1.2, 28.6) (``015-compact-drop-phases.rst``).

====================================  ====================  ====================  ====================
figure, before and after              1.0 outline           compact outline       fast grade
====================================  ====================  ====================  ====================
setup slack, SS                       +26.2, +26.2 ps       +11.2, +11.2 ps       +39.2, +37.0 ps
hold slack, worst (scan_en, FF)       +4.8, +4.8 ps         +5.7, +5.7 ps         +5.7, +5.7 ps
hold slack, FF, functional            +13.8, +13.8 ps       +12.1, +12.1 ps       +13.2, +13.2 ps
static drop VDD                       1.27%, 1.27%          1.06%, 1.06%          1.24%, 1.24%
static drop VSS                       1.66%, 1.66%          1.96%, 1.96%          1.77%, 1.77%
power at TT, workload                 90.6, 90.6 mW         90.3, 90.3 mW         96.5, 96.5 mW
port register skew, core_clk, SS      10.6, 10.7 ps         10.3, 10.3 ps         10.8, 10.8 ps
wire length                           315,062, 315,133 um   301,590, 301,690 um   311,906, 312,039 um
coverage, lines and branches          100%, 100%            100%, 100%            100%, 100%
mutants caught, all and control       27/30, 18/20          27/30, 18/20          27/30, 18/20
DRC, LVS and router violations        0                     0                     0
====================================  ====================  ====================  ====================

The fast grade's worst setup path is the same before and after, from
``rast_data[8]`` to ``u_tag.u_lookup.entry_match[13]``, a port path that
the ECO did not touch. It lost 2.2 ps, which we take for coupling to a new
wire and did not trace. The hold margins that a chip timing with the models
must keep are those of the released configurations, to the 0.5 ps step,
on all three.

Not run
-------

``make eco-drc-windows`` is not part of ``make signoff``. Its seeded runs
were made on the main build, whose ECO DEFs hash as these, and they are in
``018-flush-order.rst``.
