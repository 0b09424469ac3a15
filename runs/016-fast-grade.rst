The fast grade at 909 ps
========================

``corinna_zc-fast`` is the 1.0 block with ``core_clk`` at 909 ps, on the
1.0 outline with its pins and supply pins. This record follows it from the
configuration to the sign-off run of commit 725429a, and gives the slow
endpoints by class of startpoint after each step.

Configuration
-------------

- Each sign-off configuration now holds its own design file, modes and
  power workload. The grade's design file gives ``core_clk`` 0.909 ns, which
  sign-off passes to every bench run, and its modes set ``CORE_PERIOD_PS``
  to 909 and ``CROSSING_BOUND_PS`` to 900, which the constraints read. The
  make files set the same variables (``make GRADE=fast``).
- Synthesis at 909 ps from the same RTL gave 34,780 cells, met with 0 ps to
  spare on its own estimate of the layout, against 34,798 cells and 3 ps at
  1.0 ns (``build/synth_fast``).
- The grid stage estimated the drop at the 1.0 bumps before placement, with
  the cells' and register files' power raised 10%: 2.81% on the worse rail,
  against 2.56% with the 1.0 powers on the same grid. Sign-off read 1.66% on
  the 1.0 layout, so the grade's drop was expected near 1.83%, and the grid
  below M9 was kept.
- The grade carries 32 spare islands on the 20 um grid of the compact
  outline, 416 cells (64 of them flops on the chains), and the floorplan
  check's spare items pass.

Where the time goes
-------------------

``make paths PATHS_STAGE=signoff`` counts the endpoints under 91 ps of setup
slack in a sign-off run's own table of every endpoint, by class of the worst
path's startpoint. On the 1.0 release build at 1,000 ps (first column below)
it finds the 540 endpoints that lose all their slack at 909 ps. 405 of them
are S3 registers behind the register files (+26.2 ps), with the S4 bypass
``s4_record[43]`` to ``s3_overflow[15]`` at +48.0 ps and
``s2_far_quad_match`` to ``s3_record[57]`` at +85.3 ps beside them, 64 are
the command FIFO's words behind the fill and evict unit (+44.7 ps), and the
port paths are ``blend_data[1]`` (+68.0 ps), ``rast_valid`` to an entry gate
(+68.7 ps) and ``rast_data[372]`` to the input stage (+51.1 ps).

Attempts
--------

==  ===========================================  ==========  =============  ==========
#   change                                       ECO stage   sign-off       sign-off
                                                 setup (ps)  setup (ps)     hold (ps)
==  ===========================================  ==========  =============  ==========
1   the 1.0 flow at 909 ps                       +1.4        +11.1          +4.1
2   the 1.0 layout's pins                        +5.8        +0.3           +12.8
3   setup repair keeps 20 ps in hand             +23.9       +15.4          +13.0
4   hold repair off the input port nets          +9.9        not run        \-
5   both                                         +29.4       +34.5          +13.1
6   spare flops clocked above the entry gates    +35.5       +39.2          +5.7
==  ===========================================  ==========  =============  ==========

Attempt 1 met setup, but the pin placer had ordered the grade's pins after
its own netlist, so 1,160 of 1,219 pins lay elsewhere than on the 1.0 LEF.
The grade's pins stage now reads the 1.0 layout's pins, and
``make GRADE=fast views-same-slot`` finds the two LEFs equal in outline,
signal pins and supply pins (7 of 7 items).

With those pins, sign-off read +0.3 ps::

    rast_data[194] (in)                                 0.6067
    hold5730/Y (HB3xp67_ASAP7_75t_R)          0.0788    0.6855
    hold8153/Y (HB1xp67_ASAP7_75t_R)          0.0381    0.7236
    input377/Y (HB1xp67_ASAP7_75t_R)          0.0487    0.7723
    ... eight gates of the link compare ...
    u_input.g_entry[1].packet_single_depth$_DFF_P_/D    1.0178
                                        0.0003   slack (MET)

Hold repair had put 117 ps of hold buffers between the port and its buffer,
for the packet register on the same port, and every load of the port paid
for them. 307 of the 440 ``rast_data`` ports had such buffers. Attempts 3 to
5 were laid out side by side from the same placement, each with its
settings in a configuration file of its own. Keeping hold repair off the
nets between the data input ports and their buffers sends the hold buffers
to the registers' own branches, and the 20 ps margin of setup repair then
buys the rest. Both are settings of the grade alone (``flow/outlines/fast.tcl``),
and the 1.0 and compact layouts rebuild byte for byte.

Sign-off's equivalence of attempt 5 failed: the next states of island x3y1's
two spare flops were undecided. The scan stage had hung them on the clock of
one input stage entry, which opens only when that entry loads, because the
entry gates carry a root gate's name. The spare cells section of the
specification already named the clock port's net for the input stage, and
the scan stage now keeps to it. The equivalence then passed, setup rose to
+39.2 ps, and hold fell to +5.7 ps, at ``scan_en`` into lane 1 in scan shift
at FF, as on the released outlines.

Slow endpoints by class
-----------------------

Endpoints under 91 ps of setup slack at SS, each counted once by the class
of its worst path's startpoint, with the worst slack of the class. The
columns after the first are the stages of the grade's final layout: the flow's
own timing after placement (ideal clocks), after the clock tree (estimated
wires), after detailed routing and after the ECO stage (its extraction), and
the sign-off run.

==================  ===============  ===============  ===============  ===============  ===============  ===============
startpoint class    1.0, sign-off    placement        clock tree       routed           ECO              sign-off       
==================  ===============  ===============  ===============  ===============  ===============  ===============
register files      405, +26.2       \-               335, +42.1       403, +38.3       403, +38.3       376, +46.3     
S4 registers        10, +48.0        \-               \-               \-               \-               \-             
S2 registers        1, +85.3         283, -9.1        14, +55.8        \-               \-               \-             
S3 registers        \-               143, -0.9        29, +57.1        1, +37.5         1, +37.5         1, +70.3       
fill and evict      64, +44.7        40, +56.3        12, +78.4        28, +77.1        28, +77.2        3, +89.6       
crossing FIFOs      5, +66.1         19, +23.3        \-               \-               \-               \-             
result stage        7, +68.0         24, +1.6         24, +44.2        32, +38.1        32, +38.1        19, +75.4      
input ports         17, +51.1        19, +0.7         20, +56.2        19, +57.8        21, +35.5        22, +39.2      
other registers     31, +38.0        \-               20, +45.1        27, +44.4        27, +44.4        13, +59.6      
all                 540              528              454              510              512              434            
==================  ===============  ===============  ===============  ===============  ===============  ===============

The register files' read paths into S3 stay the largest class, and their
worst rose from +26.2 ps at 1,000 ps to +46.3 ps at 909 ps. Repair bought
that in the S3 cone with LVT and SLVT cells and larger sizes. The register
files' clock was left as in 1.0, so the second lever of the plan was not
used, and no RTL was changed. On attempt 2 the same table read 656 endpoints
at sign-off, with the input ports at +0.3 ps and the register files at
+25.5 ps.

Figures
-------

=======================================  ====================  =======================
figure                                   1.0 release           fast grade
=======================================  ====================  =======================
core period                              1,000 ps              909 ps
setup slack, SS                          +26.2 ps              +39.2 ps, ``rast_data[8]``
                                                               to the tag lookup
hold slack, FF, functional               +13.8 ps              +13.2 ps
hold slack, FF, scan shift               +4.8 ps, ``scan_en``  +5.7 ps, ``scan_en``
register-file inputs, setup SS, hold FF  +366 ps, +18.6 ps     +299 ps, +13.4 ps
input port paths, worst setup            +51.1 ps              +39.2 ps
output port paths, worst setup           +68.0 ps              +70.3 ps
port register skew, func                 10.6 ps               10.8 ps
clock latency, skew                      199 ps, 35.8 ps       190 ps, 26.8 ps
placed cells, final census               42,590                42,521, 416 of them spares
LVT, RVT, SLVT of the final netlist      8.9%, 89.8%, 1.3%     15.9%, 75.1%, 8.9%
power at TT, full load                   90.6 mW               96.5 mW
leakage at TT                            1.04 mW               1.06 mW
idle standard-cell power / full load     3.8%                  4.3%, at most 4.6%
static drop, VDD and VSS                 1.27%, 1.66%          1.24%, 1.77%
=======================================  ====================  =======================

The fast grade's figures come from the sign-off run of commit 725429a, its
own checks on the same build (scan shift through 16 chains, the reset check,
idle power, census, equivalence of the final netlist, views 20 of 20), and
the 1.0 figures from release 1.1. The idle ratio's bound counts the register
files' unknown read data as the idle check now does.

Not checked
-----------

- The locked bench runs ``core_clk`` at 0.910 ns when given 0.909, since the
  half period rounds to 1 ps. Sign-off accepts it within 1%.
- The per-sample workload gives 18 quads per 1,000 core cycles against 24 at
  1.0 ns, because L2 answers at the same fabric clock. It is no goal.
- ``scan_en`` keeps 5.7 ps of hold at FF in scan shift, the thinnest margin
  of the grade, as on both released outlines.
- Every figure on a path through the register files rests on their
  typical-only view.
