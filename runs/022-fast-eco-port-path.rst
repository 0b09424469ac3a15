The fast grade's port path after the flush_order ECO
===================================================

At release 1.3 the fast grade's ECO (``corinna_zc-fast-eco``) lost 2.2 ps of
setup at SS on the port path from ``rast_data[8]`` to
``u_tag.u_lookup.entry_match[13]``, although none of the 14 nets that the ECO
reroutes is on it. This record compares the path stage by stage in the
release 1.3 sign-off runs of ``corinna_zc-fast`` and
``corinna_zc-fast-eco`` (clean clone of 9b2fc4e), and names the cause.

Method
------

``scripts/path_compare.tcl`` times the path in one OpenROAD session for each
run: the SS libraries as the layout loads them, the run's DEF, the run's own
``parasitics/SS.spef`` and ``constraints/func.sdc`` at 909 ps, read in the
order that sign-off reads them. ``scripts/path_compare.py`` then compares the
two reports stage by stage, stops if either slack differs from the run's
``timing/func/SS/sta.tsv``, and reads each changed net's coupling from the
two SPEFs::

  RUN=<run>/signoff/corinna_zc-fast DEF=<run>/layout_fast/final/corinna_zc.def REPORT=fast.rpt \
    ENDPOINT='u_tag.u_lookup.entry_match[13]$_DFFE_PP_/D' SDC_VARS='CORE_PERIOD_PS 909 CROSSING_BOUND_PS 900' \
    openroad -no_splash -no_init -threads 4 -exit scripts/path_compare.tcl
  (the same with corinna_zc-fast-eco and layout_fast/flush_order/corinna_zc.def into fast-eco.rpt)
  python3 scripts/path_compare.py fast.rpt fast-eco.rpt <run>/signoff/corinna_zc-fast \
    <run>/signoff/corinna_zc-fast-eco <run>/layout_fast/flush_order/changed_nets.txt

Both sessions give sign-off's slack to the femtosecond: +39.205 ps released
and +37.018 ps with the ECO, 2.187 ps less. Given the two runs the wrong way
round, the comparison stopped on the slack mismatch, as it should.

Stages that changed
-------------------

Every stage of the launch clock (to the input delay's reference pin,
``spare_x0y1_flop_0/CLK``, 209.9 ps in both) and of the capture clock
(1082.4 ps at the flop in both) agrees to 0.1 ps. The required time stays at
1015.5 ps, and the data arrival moves from 976.3 to 978.5 ps in four gates:

================  ============  =======  =========
stage             released ps   ECO ps   change ps
================  ============  =======  =========
``remap5735/Y``   11.3          12.2     +0.9
``_60284_/A1``    0.5           0.6      +0.1
``_60284_/Y``     21.5          22.0     +0.5
``remap6274/Y``   21.3          21.8     +0.5
``_60289_/Y``     19.0          19.1     +0.1
================  ============  =======  =========

Cause: coupling to a new wire
-----------------------------

``net5396`` is one of the ECO's 14 nets: it gains the load
``spare_x6y2_aoi22_0/A2`` and is routed again. Its new M3 runs at
x = 129.429 um, on the track next to the M3 of ``_33914_`` (x = 129.393 um),
for 5.76 um (y = 42.108 to 47.868 um). In the released route its nearest M3
was three tracks away. The route of ``_33914_`` is the same in both DEFs.

================  ===========  ===========  ==============================================
net (driver)      load before  load after   coupling partner, before and after
================  ===========  ===========  ==============================================
``_33914_``       1.737 fF     2.034 fF     ``net5396`` (ECO net), 0.029 to 0.530 fF
(``remap5735``)
``_33915_``       1.397 fF     1.428 fF     ``scan_chain_11_45447`` (ECO net), 0 to 0.076 fF
(``_60284_``)
``_33917_``       0.739 fF     0.783 fF     ``_14831_`` (ECO net), 0 to 0.075 fF
(``remap6274``)
================  ===========  ===========  ==============================================

The timer grounds coupling capacitance, so only the change of each net's
total counts; on ``_33914_`` the new neighbour takes part of the ground cap
and of older couplings, and the net still gains 0.297 fF. ``remap5735``, a
``NAND2x1`` in SLVT, is 0.9 ps slower with it and its output slew rises from
20.4 to 22.3 ps; the next two gates lose 0.5 ps each to that slew and to the
two smaller couplings. The split between the three couplings was not
measured; by the stages most of the loss is ``net5396`` beside ``_33914_``.

Ruled out: the clock arrivals (reference pin and capture pin unchanged, every
clock net on both paths routed as before), the extraction (the same rules and
the whole block in both runs; the two ``SS.tcl`` differ only in paths), and
the slews at the path's start (equal up to ``remap5735/A``).

Not checked: the FF and TT corners, and hold on this path. The sessions read
the kit's Liberty, where sign-off reads a copy of the sequential library
without the ``when`` of the clock gates' arcs; both slacks match sign-off,
so this path does not depend on it.
