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
=================================  =========  =================  ==========  ===  =========  ========  ===  ==========

The route without the blockage shows its global-route figures, since the
router's shorts stopped the extraction. The 45 pF trial of the decap shows
the flow's own figures at the end of the ECO stage, since its sign-off run
was stopped for the 60 pF layout.
The two rows of the release review read the unchanged 1.0 layout, so they
repeat its overflow, router violations and area. The hold of the first is
the ``scan_en`` miss in scan shift at FF, and the DRC runs time nothing.

Last whole run
--------------

The last recording run (``008-outline-decap-and-views.rst``) gave SIGNOFF
PASS, with 28 checks passed and none pending, and the release run of a clean
clone (``009-release-1.0.rst``) gave the same figures with ``--release``.
The recording run took 13 minutes 6 seconds. Its
memory was not measured (the run before it held 5.4 GB at most). The layout
flow from the netlist to the GDS takes about six minutes on four threads
and peaks at 1.6 GB. ``release/`` holds the table of every bench run, the
report excerpts and the census of the release run, written by ``make
release-records``.

==============================  ==========================================  ==============
figure                          value                                       limit
==============================  ==========================================  ==============
setup slack, SS                 +26.2 ps, lane 2 overflow file into S3      0
hold slack, FF                  +13.7 ps, lane 2 S3 into its overflow file  0
hold slack, SS                  +31.5 ps, a link input into the skid        0
clock latency, skew             199 ps, 35.8 ps                             \-
port register skew              10.6 ps                                     5% of period
clock slew at TT                26.2 ps                                     60 ps
router violations, DRC          0, 0                                        0
standard cells                  42,604, with 2,280 taps, 19,209 decap       \-
                                cells and 8 macros
utilization                     58.9%                                       \-
SLVT share                      1.3% (census)                               35%
power at TT, full load          90.6 mW, 76.2 mW of it register files       \-
static drop                     VDD 1.27%, VSS 1.66%                        2%
==============================  ==========================================  ==============

Not checked
-----------

- Every figure on a path through the register files rests on their
  typical-only Liberty view, derated 10%, so it is an estimate. So are power
  and drop, which count the specification's 5 mW and 3 mW a register file.
- The static drop assumes 20 um bump pads (``005-ir-drop.rst``).
- The DRC deck ran on 36 of the die's 150 windows of 10 um.
