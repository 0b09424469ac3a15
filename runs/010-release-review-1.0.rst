Release review of 1.0
=====================

The release review of the 1.0 layout raised three findings. Both modes held
``scan_en`` by case analysis, so its change between shift and capture was
never timed. The integration notes gave one spread of 9.1 ps for the hold
that the Liberty models read above flat timing, where the chip needs a
margin for each port group. The sign-off DRC deck had checked 36 of the
die's 150 windows.

Every run below reads the layout that ``make layout`` builds at commit
086e9eb, the 1.0 layout. Its DEF has sha256 ``67311587...23408f5d`` in
every run, as each run's ``report.json`` records. The layout scripts, the
RTL and the layout did not change. Every run was made with ``--only``, and
its folder is under ``build/signoff``.

Scan enable timing
------------------

The scan shift constraints no longer hold ``scan_en`` by case analysis
(commit 049bab2). It is timed like the other scan inputs, against both
clocks with the 4 ns port budget and a minimum delay of 0, which are the
locked limits of the scan shift ports. That adds the scan enables of 8,298
flops and the test enables of 16 clock gates, so sign-off now times 43,678
endpoints where the release run timed 35,364, with 10 exceptions instead of
11. Functional mode still holds ``scan_en`` at 0.

``make layout`` was run before and after the change. The first call rebuilt
every stage in 64 s and the second ran none, since the layout reads only
the functional constraints. The final DEF kept sha256
``67311587...23408f5d`` both times. The first call also rewrote the GDS
(sha256 ``7223ede8...``), which every DRC run below read.

The timing groups
(``--only sdc,constrained,exceptions,slack,clocks,electrical``, folder
``h1-timing``) took 34.5 minutes on a loaded machine and failed two
of six groups::

    FAIL  electrical   12 of 13 items passed, 234 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        33 of 36 items passed, 235 s
        fail hold/scan_shift/SS: -0.075928 ns (at least 0), scan_en to g_lane[1].u_lane.s3_slot[2]$_DFF_P_/SE; 1 of 25510 endpoints miss, by 0.07593 ns in all
        fail hold/scan_shift/TT: -0.059383 ns (at least 0), scan_en to g_lane[1].u_lane.s3_slot[2]$_DFF_P_/SE; 5 of 25510 endpoints miss, by 0.07342 ns in all
        fail hold/scan_shift/FF: -0.054923 ns (at least 0), scan_en to g_lane[1].u_lane.s3_slot[2]$_DFF_P_/SE; 6 of 25510 endpoints miss, by 0.1011 ns in all
    PASS  exceptions   3 of 3 items passed, 2068 s
    PASS  clocks       16 of 16 items passed, 2069 s
    PASS  constrained  19 of 19 items passed, 2069 s
    PASS  sdc          23 of 23 items passed, 2070 s

The worst slacks of the ``scan_en`` paths, taken from the endpoint slacks of
``timing/scan_shift/CORNER/sta.tsv`` in that folder, are:

=======================  ======  ==========  =========  ======
endpoints                corner  setup (ns)  hold (ps)  misses
=======================  ======  ==========  =========  ======
flop scan enables        SS      5.130       -75.9      1
flop scan enables        TT      5.399       -59.4      5
flop scan enables        FF      5.544       -54.9      6
clock gate test enables  SS      5.084       +374.2     0
clock gate test enables  TT      5.357       +257.2     0
clock gate test enables  FF      5.505       +189.7     0
=======================  ======  ==========  =========  ======

The slack group alone (folder ``h1-slack``) gave the same figures. The
worst path starts at the fabric clock's budget reference, 165.8 ps early
at SS, and reaches the scan enable of ``g_lane[1].u_lane.s3_slot[2]`` in
7.4 ps, while that flop's clock arrives at 229.1 ps. In the final DEF that
flop sits about 10 um from the pin, with its scan enable on the port's own
net beside ``rebuffer1168``. The other five misses at FF
(``g_lane[1].u_lane.s4_record[1:4]`` and ``[51]``) are reached through
only ``rebuffer1168`` and ``rebuffer1269``, two ``INVx4``. The flow repairs
hold under the functional constraints alone, where ``scan_en`` is
constant, and leaves ``scan_en`` out of the port buffers, so neither hold
delay nor a port buffer was ever asked for there.

The fix is in the flow: a port buffer on ``scan_en`` and hold repair of its
tree. That changes the layout, which was outside this review, so it was
left open here. It followed in commit 5294285, whose ECO stage buffers the
port and repairs the tree's hold with the case analysis on ``scan_en``
lifted, and the release runs of 1.1 met hold there on both outlines
(``runs/014-release-1.1.rst``), so the 80 ps bound below no longer applies. Hold slack grows one for one with
the minimum input delay, so the layout as it is holds if the chip changes
``scan_en`` no earlier than 80 ps after each clock edge at the port
registers. That bound is derived and was not run, because the locked limits
allow no minimum delay above 0. A false path on the hold of ``scan_en``
would have passed, but it would hide a real miss against the locked
budget, so the input stays timed.

==========================  ==================  =====================
figure                      release 1.0         scan_en timed
==========================  ==================  =====================
setup slack, func, SS       +26.2 ps            +26.2 ps
hold slack, func, FF        +13.7 ps            +13.7 ps
hold slack, scan shift, SS  not reported        -75.9 ps
hold slack, scan shift, FF  not reported        -54.9 ps
timed endpoints             35,364              43,678
exceptions                  11                  10
port register skew          10.6 ps             20.3 ps (scan shift)
slack, electrical           passed, passed      failed, failed
==========================  ==================  =====================

With this constraint a whole sign-off run fails slack and electrical until
the layout is repaired, and its record check will find timed endpoints,
exceptions, hold slack and port skew away from ``runs/signoff.csv``.

Hold margins of the models
--------------------------

``make views`` rebuilt the scan shift SDC and models from the new
constraints, and ``make views-compare`` with the parasitics of the slack
run ``h1-slack`` passed all 20 items. The scan shift models now carry setup
and hold arcs on ``scan_en``, within tolerance of flat timing::

    PASS parasitics.signoff: the same as sign-off's FF.spef, SS.spef, TT.spef
    PASS timing.scan_shift.ss: 1165 setup and 1165 hold figures, 0 outside the tolerance
    scan_en              hold      -76.0            -76.0    -75.8          +0.2   -4.7 .. +4.7
    compare_views: 20 passed, 0 failed

The comparison prints only the widest differences, so ``make
views-hold-margins`` (commit 9a79597) reads its per-port flat and model
slacks from ``build/views/work`` and writes, for each port group, mode and
corner, the largest amount by which the model's hold slack exceeds flat
timing, into ``build/views/hold_margins.txt``. The flat figures include the
clock reconvergence credit, as sign-off times them. Margins in ps, rounded
up to the next 0.5 ps:

=============================  =======  =======  =============  =============
ports                          func SS  func FF  scan shift SS  scan shift FF
=============================  =======  =======  =============  =============
``rast_valid``, ``rast_data``  9.5      6.0      9.5            6.0
``blend_ready``                0        0.5      0              0.5
AXI4 inputs                    3.0      3.0      3.0            3.0
``scan_in``                    7.5      5.5      7.5            5.5
``scan_en``                    \-       \-       0.5            0.5
every output                   0        0        0              0
=============================  =======  =======  =============  =============

The worst ports are ``rast_data[29]`` (91.0 ps flat, 100.1 ps in the model
at SS), ``scan_in[12]`` and ``axi_bvalid``. Every output reads hold at least
2.1 ps pessimistic in the models. The integration notes now give this
table, for the views at commit 9a79597.

DRC windows
-----------

The deck checks 36 windows a run, and ``--seed N`` draws another set.
Seeds 1 to 33 were run with ``--only drc --seed N -j 3``, each into
its own folder ``drc-seed-N``, at most four at once. Each run leaves 36
window files in ``drc/`` (``window0.gds`` to ``window35.gds``, each with its
``.lyrdb`` report). Each file holds the final GDS clipped to one window
with about 0.6 um around it, and the bounding boxes of its cut layers place
every window on a grid of 15 columns and 10 rows of 9.569 x 9.666 um, the
die divided by 15 and by 10. A seed never draws a window twice, but the
seeds overlap heavily, because the draw favours windows with many logic
cells (cells other than fill, decap, taps and macros, counted in the final
DEF):

=========================  =======  ==============  ===========
logic cells in the window  windows  share of seeds  never drawn
=========================  =======  ==============  ===========
none                       17       1.2%            11
1 to 99                    23       7.5%            3
100 to 299                 31       19.0%           0
300 to 499                 56       31.2%           0
500 and more               23       46.6%           0
=========================  =======  ==============  ===========

The windows without logic are the 12 over the two register-file column
pairs, whose macros have no layout, and five at the north edge and corners.
Seeds 21 to 32 added no window, and seed 33 added one. Every run passed,
with no judged marker, and every run read the same DEF and GDS
(``report.json``)::

    PASS  drc          3 of 3 items passed, 784 s
        note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
        note: the deck ran on 36 of the die's 150 windows; --seed draws others
        note: 34944 markers lie in 13 rules that stock blocks break too, and are not judged

====  ====  ========  =============  ===========  ==========
seed  drc   time (s)  stock markers  new windows  covered
====  ====  ========  =============  ===========  ==========
1     pass  784       34,944         36           36 of 150
2     pass  765       36,532         21           57 of 150
3     pass  766       36,537         11           68 of 150
4     pass  749       33,485         12           80 of 150
5     pass  909       34,515         15           95 of 150
6     pass  985       34,695         7            102 of 150
7     pass  1018      34,593         4            106 of 150
8     pass  979       34,608         5            111 of 150
9     pass  849       33,491         3            114 of 150
10    pass  797       36,633         3            117 of 150
11    pass  799       34,550         3            120 of 150
12    pass  841       35,421         2            122 of 150
13    pass  845       35,728         1            123 of 150
14    pass  797       33,432         2            125 of 150
15    pass  843       34,104         2            127 of 150
16    pass  789       35,264         0            127 of 150
17    pass  688       35,336         2            129 of 150
18    pass  638       37,187         3            132 of 150
19    pass  667       31,921         1            133 of 150
20    pass  689       35,616         2            135 of 150
21    pass  722       35,472         0            135 of 150
22    pass  748       34,257         0            135 of 150
23    pass  669       36,202         0            135 of 150
24    pass  640       33,414         0            135 of 150
25    pass  709       35,625         0            135 of 150
26    pass  855       33,971         0            135 of 150
27    pass  944       33,767         0            135 of 150
28    pass  983       33,482         0            135 of 150
29    pass  827       35,121         0            135 of 150
30    pass  728       34,175         0            135 of 150
31    pass  649       35,544         0            135 of 150
32    pass  644       32,074         0            135 of 150
33    pass  647       32,595         1            136 of 150
====  ====  ========  =============  ===========  ==========

The time is each run's own figure for the check. A run took 638 to
1,018 s, 784 s at the median, with three cores and four runs side by side,
and the longest fell while the machine also carried other work. The release
run's DRC took 532 s. The memory of a run was not measured.

The 136 windows that were checked hold no violation. The 14 that no seed
drew were not checked by the deck:

======================  ==============  ============  ===============================
windows (column, row)   x (um)          y (um)        contents
======================  ==============  ============  ===============================
(0, 0)                  0.0 to 9.6      0.0 to 9.7    fill and taps
(0, 9)                  0.0 to 9.6      87.0 to 96.7  fill, decap and taps
(4, 5), (4, 8)          38.3 to 47.8    48.3 to 58.0  register files of lanes 0 and 1
                                        77.3 to 87.0
(5, 9), (8, 9), (9, 9)  47.8 to 57.4    87.0 to 96.7  north edge, 6 to 47 logic cells
                        76.6 to 95.7
(10, 4) to (10, 9)      95.7 to 105.3   38.7 to 96.7  register files of lanes 2 and 3
(13, 9)                 124.4 to 134.0  87.0 to 96.7  fill and decap
======================  ==============  ============  ===============================

The register files have no layout, so those windows hold their empty cells
with the grid and the signal wires over them. At about one draw in a
hundred seeds for a window without logic, more seeds would add a window
only now and then, so the runs were stopped at seed 33, when the time set
for them was up.

Not checked
-----------

- The layout of this review was not repaired for the ``scan_en`` hold miss
  or its port buffer (the repair came later, see above), and the 80 ps
  bound for the chip was derived, not run.
- The DRC seeds above ran on the layout of this review, which the later
  ECO of ``scan_en`` changed. The seeds were run again on the released
  layout (``runs/014-release-1.1.rst``).
- No whole sign-off run was made, so the record check and every group
  other than those named above were not run on the new constraints.
- The hold margins rest on the flat timing of the views' own sessions,
  whose parasitics equal sign-off's. The minimum pulse widths and pin limits
  of the models were not compared.
- DRC did not check 14 of the 150 windows, 9 of them over the register
  files, after 33 seeds.
