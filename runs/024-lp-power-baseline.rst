Power of the ECO configuration by group, before the low-power derivative
========================================================================

The low-power derivative ``corinna_zc-lp`` stops the register-file clocks
when their port is not used. Before any change, this record splits the
full-load power of release 1.3's ``corinna_zc-eco`` sign-off run by group,
and counts how often each register-file port is enabled. The specification's
section Low-power derivative takes its figures from here.

Power by group
--------------

``make power-groups POWER_GROUPS_RUN=<run>`` (``scripts/power_groups.py``)
reads the sign-off run's ``report.json``, ``power/instances.tsv``, the
macros' Liberty copies and the activity, and fails unless its groups add up
to the run's own figures within 0.005 mW (bad case ``make
power-groups-bad``: a limits file that states 4 mW for the overflow file).
The run is the release 1.3 sign-off of ``corinna_zc-eco`` (clean clone of
9b2fc4e), at TT on the workload's load window, 453.5 to 1453.5 ns.

========================================  =========  ================================================
group                                     mW         from
========================================  =========  ================================================
register files, stated power              32.000     the limits' ``power.macro_mw``: 5.0 and 3.0 mW,
                                                     four of each
register files, clock pins (16)           43.040     1.345 pJ a transition on ``rclk`` and ``wclk``
                                                     (Liberty), 2e9 transitions a second each
register files, other pins                0.124      0.013 internal (``wen_in``), 0.111 switching on
                                                     the read data
register files, leakage                   1.031      128.9 uW a macro (Liberty)
register files, total                     76.196     ``report.json``, macro power
standard cells, clock tree                2.673      420 clock buffers and 16 clock gates
standard cells, flops                     6.822      ``report.json``, sequential
standard cells, other logic               4.898      ``report.json``, combinational
total                                     90.588     ``report.json``, ``power_mw``
========================================  =========  ================================================

The clock pins have no column of their own in ``instances.tsv``: they are
part of each macro's internal power, and the overflow files, whose other
pins do not switch in the window, show exactly 5.380 mW there, two pins at
2.690 mW. Only the 43.0 mW of clock pins depends on the clock gating; the
stated 32.0 mW is a fixed figure. The Liberty's 0.013 pJ a transition on
the address and data pins is left out of the run's figures; at the run's
activity it would add about 2.65 mW (an estimate from the activity file, not
a measured figure).

Port enables
------------

``make port-activity`` (``scripts/port_activity.sv`` bound into the top,
``scripts/port_activity.py``) runs the patched RTL with the patched bench,
``test=workload`` seed 1 and ``test=expand`` seed 4, and counts the core
edges at which each port's enable is high with the lane clock open. The
load window is the 1000 edges from ``load_start_ns`` to ``load_end_ns``,
the window sign-off's power counts, and matches sign-off's own netlist
activity to three places. The owner-hit window is the 1000 edges that end
where the expand run prints ``owner_hits_quads_per_kcycle``, the cycles
behind that figure (bad case ``make port-activity-bad``: a log without that
line). The lane clock was open at every edge of both windows.

===================  ===========  ===========  ==============  ==============
register file        load, read   load, write  owner hits,     owner hits,
                                               read            write
===================  ===========  ===========  ==============  ==============
lane 0 record        1.000        0.844        1.000           1.000
lane 1 record        1.000        0.851        1.000           1.000
lane 2 record        1.000        0.856        1.000           1.000
lane 3 record        1.000        0.861        1.000           1.000
each overflow file   1.000        0.000        1.000           0.000
===================  ===========  ===========  ==============  ==============

Every quad reads the overflow file in the release (``OP_QUAD`` enables the
read whether or not the tile owns a block), and no quad of either window
writes it. If a clock pin drew nothing at an edge without its enable,
gating the write clocks alone would save about 12.3 mW in the load window,
and gating the overflow reads by need another 10.8 mW (an estimate from the
Liberty energy, before any gate's own power).

The same count on the derivative's RTL (``make GRADE=lp port-activity``,
with ``lp/rtl.patch``, before any layout):

===================  ===========  ===========  ==============  ==============
register file        load, read   load, write  owner hits,     owner hits,
                                               read            write
===================  ===========  ===========  ==============  ==============
lane 0 record        1.000        0.844        1.000           1.000
lane 1 record        1.000        0.851        1.000           1.000
lane 2 record        1.000        0.856        1.000           1.000
lane 3 record        1.000        0.861        1.000           1.000
each overflow file   0.000        0.000        0.600           0.000
===================  ===========  ===========  ==============  ==============

The record files' ports are used as before. The overflow files are not
clocked at all in the load window, and in the owner-hit window they are read
at 60% of the edges, by the quads of tiles that own a block. At 2.69 mW a pin
clocked every cycle, the sixteen pins would draw about 19.9 mW in the load
window instead of 43.0, so the block would draw about 67.5 mW before the
gates' own power, against the goal of 72.5 mW. That is an estimate from the
Liberty energy; the figure that counts is the derivative's sign-off run.
