Register file clocks of the low-power derivative
================================================

In ``corinna_zc-lp`` the read clock and the write clock of each register file
come from a clock gate of their own in the memory wrapper, behind the lane's
root gate. The read path into S3 and the hold of the macros' inputs rely on
the register files being clocked ahead of their lane's registers, as the 1.0
tree does (Register file clocks on the lane trees). So the derivative's tree,
``flow/cts_gated.tcl``, must keep each of the 16 clock pins at least as far
ahead of its lane's registers as in the 1.0 layout, at SS and FF, and must not
add a stage between the lane's gate and the register files. These runs chose
how the gates hang on the lane clock.

Method
------

Every run started from the same placement of the derivative's own RTL and
changed only what the tree stage does after the tree is built. The lead of a
pin is the mean clock arrival at its lane's registers less the pin's own, as
``make GRADE=lp macro-clocks`` reports it: one timer session a corner, wires
estimated from placement, after the stage's repair. The 1.0 figures come from
the release 1.3 tree stage of the base configuration::

  make GRADE=lp macro-clocks MACRO_CLOCKS_REFERENCE=<release 1.3>/layout/cts/cts.odb

The same figures were also taken after global route (estimated from the
routes) and after detailed route (the router's extraction). For the 1.0
figures at global route, the route stage's global route and repair were run
again on the release 1.3 tree stage.

First hookup
------------

The first hookup kept the 1.0 branch buffer beside the lane's gate and let it
drive the lane's four gates, each beside its pin. Every pin fell short of its
1.0 lead, by up to 15.6 ps (lane 3, overflow file, FF). The clock input of an
``ICGx8DC`` loads 5.75 fF where a ``BUFx12f`` loads 2.26 fF, and the four gates
sit at the far ends of 13 to 77 um of wire. At FF, lane 3's overflow file::

  1.0    u_clock_gate   ICGx2_R    out  52.2 ps
         branch         BUFx12f    out  67.1 ps   2 loads  16.8 fF
         clock_buffer   BUFx12f    out  99.9 ps   at the pins, 50.5 fF
         rclk                           105.5 ps   lane registers 131.4 ps
  first  u_clock_gate   ICGx2_R    out  51.7 ps
         branch         BUFx12f    out  66.9 ps   4 loads  38.8 fF
         u_read_gate    ICGx8DC    out 114.0 ps   at the pin, 25.6 fF
         rclk                           117.5 ps   lane registers 128.2 ps

Two things held in every later run. A larger lane gate speeds the register
files and the registers alike, so it moves no lead by itself, but it lets the
gate drive the long wires to the register files without delaying the lane.
And the long wires take as long at FF as at SS while the register tree speeds
up, so lane 3's pins at FF (1.0 lead 25.9 ps) were the tightest in every run.

Structures tried
----------------

Margins are each pin's lead less its 1.0 lead, worst over the 16 pins, and the
lane registers' shift is against the 1.0 layout, over the four lanes.

===================================================  =====  =========  =========  =============  =============
hookup after the tree                                pins   SS margin  FF margin  registers, SS  registers, FF
===================================================  =====  =========  =========  =============  =============
branch beside the gate for four gates (first)        0/32   -15.0      -15.6      -5.5 to -3.2   -5.8 to -2.8
gates beside the gate, each driving its pin          27/32  -0.4       -21.3      +80 to +85     +35 to +38
the same, gate at ``ICGx8DC``                        27/32  -4.1       -21.2      -16 to +4      -6 to +4
branch at the centre of the four gates               7/32   -5.9       -4.4       +4 to +35      -1 to +11
branch beside the gate, gate at ``ICGx8DC``          0/32   -15.0      -15.4      -37 to -19     -18 to -8
branch beside the gate, ``BUFx4`` ahead of the tree  32/32  +16.9      +2.7       +5 to +19      +6 to +11
gates on the lane gate, gate at ``ICGx8DC``          32/32  +20.2      +1.9       -8 to +4       -3 to +11
the same, ``BUFx2`` ahead of the tree                32/32  +50.0      +18.2      +22 to +32     +9 to +16
buffer beside each file                              32/32  +7.7       +2.4       +25 to +53     +8 to +18
the same, gate at ``ICGx8DC``                        32/32  +6.8       +2.7       -26 to -6      -13 to -3
the same, ``BUFx4`` ahead of the tree                32/32  +39.3      +21.1      +6 to +24      +4 to +14
the same, ``BUFx12f`` ahead of the tree (kept)       32/32  +24.8      +13.6      -11 to +11     -3 to +7
===================================================  =====  =========  =========  =============  =============

After detailed route the two hookups without a buffer ahead of the register
tree kept only +0.0 ps (gates on the lane gate) and +1.4 ps (buffer beside
each file) at FF, against +19.8 ps with the ``BUFx4`` and +12.3 ps with the
``BUFx12f``. The ``BUFx4`` made lane 3's registers up to 24 ps later than in
1.0 at SS, so the ``BUFx12f`` was kept. With the lane gate at ``ICGx8DC`` from the
start, the tree builder chose another tree, 16 of the 32 figures fell short
and the registers were 10 to 17 ps later, so the gate is resized after the
tree.

Kept hookup
-----------

``flow/outlines/lp.tcl`` names the cells. After the tree each lane's gate
becomes an ``ICGx8DC``, the lane's register tree moves behind a ``BUFx12f``
beside the gate, and each register file gets a ``BUFx12f`` beside its pins
that drives its two gates (``ICGx8DC``, 2 um from their pins). A lane has
three buffers, as in 1.0, and the register files stay two stages below the
gate. Leads in the flow's own run at the tree stage, in ps:

==============================  =======  ==========  =======  ==========
pin                             SS lead  1.0, SS     FF lead  1.0, FF
==============================  =======  ==========  =======  ==========
lane 0 overflow ``rclk``        62.6     32.0        37.4     19.3
lane 0 overflow ``wclk``        62.0     31.9        36.9     19.2
lane 0 record ``rclk``          65.2     37.7        39.9     24.6
lane 0 record ``wclk``          64.5     37.6        39.4     24.5
lane 1 overflow ``rclk``        79.8     50.1        49.3     31.8
lane 1 overflow ``wclk``        79.3     50.0        48.9     31.7
lane 1 record ``rclk``          82.4     52.8        51.9     34.5
lane 1 record ``wclk``          81.8     52.7        51.5     34.4
lane 2 overflow ``rclk``        34.5     4.4         20.4     4.1
lane 2 overflow ``wclk``        33.8     4.4         19.9     4.0
lane 2 record ``rclk``          37.1     7.1         23.0     6.6
lane 2 record ``wclk``          36.4     7.0         22.4     6.5
lane 3 overflow ``rclk``        66.8     41.0        40.0     25.9
lane 3 overflow ``wclk``        66.3     41.0        39.6     25.8
lane 3 record ``rclk``          69.2     43.7        42.6     28.4
lane 3 record ``wclk``          68.7     43.6        42.2     28.3
==============================  =======  ==========  =======  ==========

The smallest margin is +25.1 ps at SS and +13.8 ps at FF, +23.9 and +11.6 ps
after global route and +23.1 and +13.1 ps after detailed route. The lane
registers are 11 ps earlier to 11.5 ps later than in 1.0 at SS (lanes 2 and 3)
and 3 ps earlier to 7.5 ps later at FF. The new lane 3 path at FF::

  u_clock_gate   ICGx8DC    out  50.7 ps   3 loads  19.4 fF
  clock_buffer   BUFx12f    out  77.7 ps   beside the pins, 13.8 fF
  u_read_gate    ICGx8DC    out  95.4 ps   25.6 fF
  rclk                            98.9 ps   lane registers 138.9 ps

Worst slack by class of path, the flow's timer at one corner, in ps (setup at
SS, hold at FF). The read gates' enables come from the tag unit's issue
register and the write gates' from the S3 write flags, and both are timed
against the gate's own clock, which is earlier than the pin's:

============================  ========  =======  ======  ======  =========  ========
class                         1.0 tree  lp tree  1.0 GR  lp GR   1.0 route  lp route
============================  ========  =======  ======  ======  =========  ========
S3 read, setup                +33.3     +62.2    +14.1   +17.3   +17.4      +23.2
S3 read, hold                 +174.9    +146.3   +164.3  +147.7  +167.8     +148.7
macro inputs, hold            +16.9     +16.6    +21.7   +19.5   +19.1      +18.4
read gate enables, setup      \-        +310.4   \-      +308.9  \-         +322.2
read gate enables, hold       \-        +116.9   \-      +120.9  \-         +117.8
write gate enables, setup     \-        +532.6   \-      +524.9  \-         +532.1
write gate enables, hold      \-        +85.0    \-      +73.5   \-         +74.7
tag unit to lanes, setup      +188.3    +165.4   +182.2  +147.3  +193.6     +147.1
tag unit to lanes, hold       +15.7     +15.5    +18.2   +20.4   +17.1      +16.9
lanes to tag unit, setup      +32.0     +44.7    +126.6  +36.2   +125.1     +48.4
lanes to tag unit, hold       +15.1     +16.1    +19.1   +19.4   +17.7      +18.4
lanes to result stage, setup  +542.8    +607.0   +533.9  +603.3  +550.2     +609.9
lanes to result stage, hold   +25.8     +20.1    +25.8   +23.7   +26.8      +18.4
result stage to lanes, setup  +519.1    +385.6   +511.3  +390.1  +504.8     +392.8
result stage to lanes, hold   +23.5     +16.3    +32.8   +25.0   +36.7      +31.1
============================  ========  =======  ======  ======  =========  ========

The route stage's own figures with both corners loaded are +14.5 ps setup and
+15.1 ps hold after global route, and +23.2 and +13.8 ps after detailed
route, with no overflow and no router violation. Hold repair added 2,032
buffers at the tree stage and 1,384 at the route stage, against 1,889 and
1,095 in 1.0.

Not checked
-----------

- No figure here comes from sign-off's extraction, and every lead rests on
  the register files' typical-only view. The sign-off runs of the derivative
  are in ``028-lp-signoff.rst``.
- At global route the worst setup path of one corner alone is a rasterizer
  port path into the input stage, +8.0 ps, which no lane clock feeds.
- After detailed route at SS, the scan chain ends in the lanes are clocked
  up to 17.1 ps from the mean register arrival (``scan_out[1]``, lane 0),
  where the 1.0 layout's are up to 12.4 ps, by the flow's timer. Sign-off
  later gave a port register skew of 15.4 ps at SS, within its limit of 50.
- The power of the larger lane gates and of the buffers was not measured
  alone. The clock tree's group grew by 0.07 mW (``028-lp-signoff.rst``).
- In the release 1.3 tree lane 2's register files lead by 4.4 to 7.1 ps at SS,
  not by the 28 to 50 ps that Register file clocks on the lane trees gives for
  its last layout.
