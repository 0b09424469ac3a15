Compact outline: die, regions, grid and bump phase
==================================================

The compact outline lays out the netlist of release 1.0 on a 132.840 x
88.560 um die (11,764.3 um2), sized on the 1.0 layout at about 70% (the
specification, section Compact outline). Its first layout used the 1.0
columns, pins and scripts with the new die, and went from the netlist to the
GDS in 79 s on four threads::

    floorplan: 34790 cells (8298 flops) 5134.8 um2, macros 2059.9 um2
    floorplan: core 130.680 x 86.400 um, die 132.840 x 88.560 um, utilization 63.7%

At the end of its ECO stage it held 70% of the core, with setup +10.8 ps and
hold +12.3 ps at the flow's own extraction, no global-route overflow and no
router violations. That run had the first grid (1.6 um straps, below) and
40 pF of decap. The picture of the placement shows most of the fabric bridge
already in the band below the columns, with the core-side ends of the
crossing buffers beside the lanes.

Fence over the band
-------------------

The plan gives the band below the columns to the crossing buffers and the
AXI engine. We tried to hold them there with an inclusive region from the
core's south edge to 1.08 um below the overflow files (x 1.08 to 131.76 um,
y 1.08 to 24.744 um), created before the scan stage's first placement. Both
trials failed at global route::

    [WARNING GRT-1285] 8653 nets must cross the edge of the area from (0.0, 0.0) to (132.8, 26.2) um,
    but at these settings the router counts 4982 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

========================================  =====  ==============  ==============  ==============
region holds                              cells  placed setup    nets across     result
========================================  =====  ==============  ==============  ==============
nothing (first layout)                    0      -25.8 ps        \-              routed, met
every cell of ``u_bridge``                4,147  -49.0 ps        8,653           overflow
crossing FIFOs and AXI engine             3,878  -8.2 ps         8,082           overflow
========================================  =====  ==============  ==============  ==============

With the region the placer drew every lane and tag signal that the
crossing buffers take or give across the band's top edge, and left wide
empty wedges inside the band. Without it, the band took 74% of the bridge on
its own (``make unit-area``). The compact outline therefore has no region,
and the flow keeps no region code.

Grid
----

With the 1.0 straps the compact die loses the VDD bump row over the record
files, so the grid was judged at the grid stage before any placement. That
stage now estimates the drop of each rail at every phase of the chip's bump
grids on a 5 um step, with the register files at 10.5 and 8.5 mW and 14.4 mW
of cell power spread over the tap cells. The trials ran the grid stage alone
on the compact macro placement with a 10 um step:

=====================================================  =========================  =========================
M8 and M9 straps                                       worst VDD (phase)          worst VSS (phase)
=====================================================  =========================  =========================
1.6 um at 8.0 um, the 1.0 straps                       2.982% (30, 10)            2.939% (0, 30)
2.0 um at 6.0 um                                       2.122% (30, 10)            1.942% (0, 30)
2.0 um at 6.4 um (kept)                                2.235% (30, 10)            2.003% (0, 30)
2.0 um at 6.4 um, core M7 straps at 5.4 um             2.186% (20, 10)            1.941% (0, 30)
=====================================================  =========================  =========================

The same estimate on the 1.0 outline and grid at its phase (10, 10) gave VDD
2.226% and VSS 2.558%, against sign-off's 1.27% and 1.66% in release 1.0.
We kept 2.0 um at 6.4 um: 2.0 um is the widest that the M8 and M9 rules
allow, and 6.4 um leaves 1.2 um between rails where 6.0 um would leave the
bare 1.0 um minimum for a 0.12 point gain. The 5 um sweep of the kept grid
put the worst phase at (30, 10), 2.235% for VDD, and the outline's settings
feed sign-off there.

Sign-off's first read
---------------------

``signoff run signoff/corinna_zc_compact.toml --only ir`` and ``--only
slack,clocks,electrical`` on the layout of commit 847386f (no spares, 38 pF
of decap):

::

    PASS  ir           2 of 2 items passed, 304 s
        drop/VDD: 1.701 % (at most 2), 11.9 mV at g_lane[2].u_lane.u_record_ram.u_macro (88.376, 70.8)
        drop/VSS: 1.1791 % (at most 2), 8.25 mV at g_lane[0].u_lane.u_overflow_ram.u_macro (36.104, 39.744)
    PASS  slack        36 of 36 items passed, 173 s
    FAIL  electrical   11 of 13 items passed, 172 s
        fail slew/func/SS: 46 pins over; worst u_bridge.u_axi_master.writes_outstanding[3]$_DFFE_PP_/SE
        0.391 ns (at most 0.32)

The estimate read 1.31 times sign-off on VDD here, against 1.75 on the 1.0
outline, so the ranking of phases by the estimate needs sign-off's own runs
at the other phases (``runs/013-compact-signoff.rst``).

The slew miss was one net of 46 SE pins in the AXI engine, driven by an
``INVx2`` that setup repair had put into the scan enable tree
(``rebuffer1472``). Repair leaves nets that the case analysis holds
constant alone, so no later stage mended it. The ECO stage now lifts the case
analysis on ``scan_en`` for its slew repair and sets it again afterwards. The
1.0 outline's final DEF is unchanged by that (sha256 ``673115871398...``
before and after).

Decap
-----

After the ECO stage the compact core held 3,366 um2 free, about 65 pF if
every gap took ``DECAPx10``. We place 38 pF, about 58% of it, close to the
share of release 1.0 (specification, section Compact outline, Decap).

====================================  ===================  ===================
figure                                first layout         with spares, 38 pF
====================================  ===================  ===================
setup, flow, SS                       +10.8 ps             +28.9 ps
hold, flow, FF                        +12.3 ps             +10.9 ps
cells and macros, end of ECO          70% of the core      7,925 um2, 70%
decap                                 40 pF, 16,274 cells  38 pF, 14,565 cells
====================================  ===================  ===================

Not checked here
----------------

- The trial grids were judged by the estimate alone. Only the kept grid went
  through sign-off.
- The fence trials were stopped at global route, so their timing after the
  tree is not known.
