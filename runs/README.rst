Runs
====

Corinna-ZC is laid out flat by ``make layout``, which takes the synthesized
netlist through floorplan, scan, placement, clock trees, routing, the ECO
stage and the finish to ``build/layout/final`` (DEF, netlist and GDS). Each
record below covers a run that decided something, and ``signoff.csv`` holds
the figures of the last whole sign-off run, written with ``--record``.

Setup is the worst slack at SS and hold the worst at FF, both from sign-off
where the run reached it and from the flow's own extraction or estimate
otherwise. Overflow counts global-route edges over their full capacity, and
DRC counts the router's violations left at the end of the run. Area is the
cells and macros that the router reports.

=================================  =========  =================  ==========  ===  =========  ========  ===  ==========
run                                record     stage reached      setup (ps)  TNS  hold (ps)  overflow  DRC  area (um2)
=================================  =========  =================  ==========  ===  =========  ========  ===  ==========
synthesis                          synthesis  netlist            +5 (est.)   0    not timed  \-        \-   6,526
clock trees, one ``BUFx4`` a lane  001        clock trees        +33.7       0    +15.0      \-        \-   7,886
clock trees, branch beside gate    001        clock trees        +32.8       0    +15.0      \-        \-   not taken
route without pin-edge blockage    002        detailed route     +28.0       0    +15.1      0         319  not taken
route with pin-edge blockage       002        ECO                +16.3       0    +15.4      0         0    not taken
first layout                       003        slack, electrical  +34.6       0    +14.9      0         0    7,861
port buffers, scan enable repair   003, 004   whole sign-off     +30.0       0    +13.0      0         0    7,937
branch net renamed                 004        whole sign-off     +24.2       0    +13.0      0         0    7,937
macro grid and bump pads           005        whole sign-off     +26.5       0    +14.7      0         0    7,804
clean rebuild                      006        whole sign-off     +26.5       0    +14.7      0         0    7,804
write-back and promise rules       007        whole sign-off     +26.2       0    +14.5      0         0    7,829
decap 45 pF, trial                 008        ECO                +17.4       0    +12.7      0         0    not taken
decap 60 pF                        008        whole sign-off     +26.2       0    +13.7      0         0    7,802
release 1.0, clean clone           009        release sign-off   +26.2       0    +13.7      0         0    7,802
scan_en timed in scan shift        010        timing groups      +26.2       0    -54.9      0         0    7,802
DRC windows, seeds 1 to 33         010        drc                \-          \-   \-         0         0    7,802
compact, first layout              011        ECO                +10.8       0    +12.3      0         0    7,949
compact, fence over whole bridge   011        global route       -49.0       \-   \-         yes       \-   not taken
compact, fence, FIFOs and AXI      011        global route       -8.2        \-   \-         yes       \-   not taken
compact, drop and timing read      011        ir, slack          met         0    met        0         0    not taken
compact, spares at placement       012        clock trees        +11.3       0    +15.0      \-        \-   not taken
compact, spares, first sign-off    012        whole sign-off     +33.3       0    +11.9      0         0    7,863
scan_en repair, both outlines      014        slack, electrical  met         0    met        0         0    not taken
compact, drop at 24 bump phases    013        ir                 \-          \-   \-         \-        \-   7,872
1.0 outline, record, clean clone   014        whole sign-off     +26.2       0    +4.8       0         0    7,802
compact, record, clean clone       014        whole sign-off     +11.2       0    +5.7       0         0    7,872
1.0 outline, release 1.1           014        release sign-off   +26.2       0    +4.8       0         0    7,802
compact, release 1.1               014        release sign-off   +11.2       0    +5.7       0         0    7,872
compact, drop over cells of phase  015        ir                 \-          \-   \-         \-        \-   7,872
fast grade, own pins               016        slack, electrical  +11.1       0    +4.1       0         0    not taken
fast grade, 1.0 pins               016        slack, electrical  +0.3        0    +12.8      0         0    7,936
fast, setup margin 20 ps           016        slack, electrical  +15.4       0    +13.0      0         0    7,923
fast, hold off port nets           016        ECO                +9.9        0    +14.0      0         0    7,923
fast, both                         016        slack, electrical  +34.5       0    +13.1      0         0    7,929
fast, spare flops above entries    016        whole sign-off     +39.2       0    +5.7       0         0    7,899
1.0 outline, release 1.2           017        release sign-off   +26.2       0    +4.8       0         0    7,802
compact, release 1.2               017        release sign-off   +11.2       0    +5.7       0         0    7,872
fast grade, release 1.2            017        release sign-off   +39.2       0    +5.7       0         0    7,899
compact ECO, first layout          018        logic, timing      +11.2       0    +5.7       0         0    \-
fast ECO, first layout             018        logic, timing      +37.0       0    +5.7       0         0    \-
1.0 ECO, first layout              018        logic, timing      +26.2       0    +4.8       0         0    \-
ECO DRC windows, seeds 1 to 6      018        drc                \-          \-   \-         \-        0    \-
compact ECO, release 1.3           019        release sign-off   +11.2       0    +5.7       0         0    \-
fast ECO, release 1.3              019        release sign-off   +37.0       0    +5.7       0         0    \-
1.0 ECO, release 1.3               019        release sign-off   +26.2       0    +4.8       0         0    \-
1.0 ECO, stitch at nearest pair    020        whole sign-off     +26.2       0    +1.7       0         0    \-
1.0 ECO, stitch on own leaf        020        whole sign-off     +26.2       0    +4.8       0         0    \-
1.0 ECO DRC windows, seeds 1 to 4  020        drc                \-          \-   \-         \-        0    \-
compact ECO, release 1.3.1         023        release sign-off   +11.2       0    +5.7       0         0    \-
fast ECO, release 1.3.1            023        release sign-off   +37.0       0    +5.7       0         0    \-
1.0 ECO, release 1.3.1             023        release sign-off   +26.2       0    +4.8       0         0    \-
lp, power by group, release 1.3    024        power              \-          \-   \-         \-        \-   \-
lp, register-file clock hookups    025        detailed route     +23.2       0    +13.8      0         0    not taken
lp, overflow read cases            026        bench              \-          \-   \-         \-        \-   \-
lp and ECO, owner-hit window       027        power              \-          \-   \-         \-        \-   \-
lp and ECO, owner hits, gate run   027        power              \-          \-   \-         \-        \-   \-
lp, first sign-off                 028        whole sign-off     +32.4       0    +0.1       0         0    not kept
lp, scan_en hold and slews         028        whole sign-off     +32.4       0    +13.7      0         0    7,946
lp, release 1.4                    029        release sign-off   +32.4       0    +13.7      0         0    7,946
1.0 ECO, release 1.4               029        release sign-off   +26.2       0    +4.8       0         0    \-
compact ECO, release 1.4           029        release sign-off   +11.2       0    +5.7       0         0    \-
fast ECO, release 1.4              029        release sign-off   +37.0       0    +5.7       0         0    \-
1.0 outline, release 1.4           029        release sign-off   +26.2       0    +4.8       0         0    7,802
compact, release 1.4               029        release sign-off   +11.2       0    +5.7       0         0    7,872
fast grade, release 1.4            029        release sign-off   +39.2       0    +5.7       0         0    7,899
compact ECO, count on spares       030        ECO edit           -339 est    \-   \-         \-        \-   \-
compact ECO, late signals at cut   030        ECO edit           +21.5 est   \-   \-         \-        \-   \-
fast ECO, best mapping on spares   030        ECO edit           -150 est    \-   \-         \-        \-   \-
fast ECO, new LVT cells            030        ECO edit           +43.4 est   \-   \-         \-        \-   \-
1.0 ECO, slot_writeback            030        whole sign-off     +26.2       0    +4.8       0         0    \-
compact ECO, slot_writeback        030        whole sign-off     +11.1       0    +5.7       0         0    \-
fast ECO, slot_writeback           030        whole sign-off     +38.5       0    +5.7       0         0    \-
lp, slot_writeback                 030        whole sign-off     +28.1       0    +12.7      0         0    7,936
1.0 ECO, release 1.5               031        release sign-off   +26.2       0    +4.8       0         0    \-
compact ECO, release 1.5           031        release sign-off   +11.1       0    +5.7       0         0    \-
fast ECO, release 1.5              031        release sign-off   +38.5       0    +5.7       0         0    \-
lp, release 1.5                    031        release sign-off   +28.1       0    +12.7      0         0    7,936
surface base reset bench           032        bench              \-          \-   \-         \-        \-   \-
=================================  =========  =================  ==========  ===  =========  ========  ===  ==========

The route without the blockage shows its global-route figures, since the
router's shorts stopped the extraction. The fence trials of the compact
outline show their placed setup, since they stopped at global route, and
the spares at placement show the flow's figures after the clock trees. The 45 pF trial of the decap shows
the flow's own figures at the end of the ECO stage, since its sign-off run
was stopped for the 60 pF layout.
The two rows of the release review read the unchanged 1.0 layout, so they
repeat its overflow, router violations and area. The hold of the first is
the ``scan_en`` miss in scan shift at FF, and the DRC runs time nothing. The
compact drop search reads the released compact layout in the same way. The
grade's trial with hold repair off the port nets alone shows the flow's
figures at the end of the ECO stage, and its first layout, with its own pin
order, was not kept. The ECO rows route only the changed nets (14, and 16 on the 1.0 outline
from 020 on), with no
overflow and no router violation, and give no area, since the ECO stages do
not report it. Their cells are those of the released layouts, with eight
more on the 1.0 outline, and from 030 on 21 more there and 15 on the fast
grade. The ECO edit rows of 030 give the slack at the change's cut from
the edit stage's placement estimate, and the ECO stages route 45, 46 and
43 nets from 030 on.

Last whole runs
---------------

The release runs of 1.5 (``031-release-1.5.rst``) gave SIGNOFF PASS with
``--release`` on the three ECO configurations and ``corinna_zc-lp`` from a
clean clone of 4253617, one whole run at a time, 20 to 26 minutes each, and
their record checks equal the figures in ``signoff.csv``.
``release-1.5-eco/``, ``release-1.5-compact-eco/``,
``release-1.5-fast-eco/`` and ``release-1.5-lp/`` hold their records. The
three released configurations hash as at release 1.4.

The release runs of 1.4 (``029-release-1.4.rst``) gave SIGNOFF PASS with
``--release`` on ``corinna_zc-lp`` from a clean clone of 012f840, and on
the three ECO and three released configurations from a clean clone of
9be7b39, one whole run at a time, 24 to 37 minutes each with other work on
the machine, and their record checks equal the figures in
``signoff.csv``. ``release-1.4-lp/`` holds the derivative's records. The
release runs of 1.3.1 (``023-release-1.3.1.rst``) gave SIGNOFF PASS
with ``--release`` on the three ECO configurations and the three released
ones, each on a clean clone's build, and their record checks equal the
figures in ``signoff.csv``. From a clean clone, ``make signoff
SIGNOFF_FLAGS=--release`` took 33, 30 and 33 minutes for the compact, fast
and 1.0 ECOs with two runs sharing the machine, the released layout and the
ECO stages included. Memory was not measured. ``release-1.3.1-eco/``,
``release-1.3.1-compact-eco/``, ``release-1.3.1-fast-eco/`` and the three
released ones hold the table of every bench run, the report excerpts and
the census of each release run, written by ``make release-records``, and
``release-1.3*/``, ``release-1.2*/``, ``release-1.1*/`` and ``release-1.0/``
those of the earlier releases.

==============================  ==============================  ==============================  ==============================  ==============
figure                          1.0 ECO                         compact ECO                     fast ECO                        limit
==============================  ==============================  ==============================  ==============================  ==============
core clock                      1,000 ps                        1,000 ps                        909 ps                          \-
setup slack, SS                 +26.2 ps, lane 2 overflow       +11.2 ps, ``rast_data[13]``     +37.0 ps, ``rast_data[8]``      0
                                file into S3                    into the tag lookup             into the tag lookup
hold slack, FF, functional      +13.8 ps                        +12.1 ps                        +13.2 ps                        0
hold slack, FF, scan shift      +4.8 ps, ``scan_en`` to lane 1  +5.7 ps, ``scan_en`` to the     +5.7 ps, ``scan_en`` to lane 1  0
                                                                evict buffer
clock latency, skew             199 ps, 35.7 ps                 196 ps, 22.5 ps                 193 ps, 24.8 ps                 \-
port register skew, func        10.7 ps                         10.3 ps                         10.8 ps                         5% of period
router violations, DRC          0, 0                            0, 0                            0, 0                            0
placed cells                    42,598                          43,170, with 325 spares         42,521, with 416 spares         \-
SLVT share, final netlist       1.3%                            2.0%                            8.9%                            35%
power at TT, full load          90.6 mW                         90.3 mW                         96.5 mW                         \-
static drop                     VDD 1.27%, VSS 1.66%            VDD 1.06%, VSS 1.96% at the     VDD 1.24%, VSS 1.77%            2%
                                                                worst phase (1.2, 28.6)
==============================  ==============================  ==============================  ==============================  ==============

Not checked
-----------

- Every figure on a path through the register files rests on their
  typical-only Liberty view, derated 10%, so it is an estimate. So are power
  and drop, which count the specification's 5 mW and 3 mW a register file.
- The static drop assumes 20 um bump pads (``005-ir-drop.rst``).
- The DRC deck's draw favours windows with logic, so some windows of each
  die were never drawn (``014-release-1.1.rst``).
