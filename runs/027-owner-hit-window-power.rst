Full-load power of the owner-hit window
=======================================

Sign-off counts full-load power on the workload's load window, where no
quad touches a tile that owns a block, so the overflow files of
``corinna_zc-lp`` are never read there. The expand run's owner-hit window
(the 1000 core edges that end where ``test=expand`` seed 4 prints
``FIGURE owner_hits_quads_per_kcycle``) is one that reads them, at 60% of
its edges on the derivative's RTL (``024-lp-power-baseline.rst``). This
record gives the total power of both windows for ``corinna_zc-eco`` and
``corinna_zc-lp``, from our own script, on the final netlist with its
parasitics at TT.

Method
------

``make window-power`` (``GRADE=lp`` for the derivative) runs these steps
into ``build/window_power_eco`` or ``build/window_power_lp``:

- The final DEF is extracted with ``flow/views_extract.tcl``, the views'
  script, in the extractor that sign-off runs.
- The final netlist runs the configuration's own bench (the patched copies
  made by ``eco-sources``), ``test=workload`` seed 1 and ``test=expand``
  seed 4, at 1.0 ns, from random register states.
  ``scripts/full_load_trace.sv`` dumps the design's nets and prints every
  core edge, so that a window that ends at a ``FIGURE`` line can be placed
  in time. The workload runs in our simulator with the kit's cell models.
  The expand run was first made there too, and is now made in the bench's
  own simulator, which sign-off runs, with cell models that
  ``scripts/cell_models.py`` writes from the kit's Liberty functions
  (section Owner-hit window in the bench simulator).
- ``scripts/full_load_power.py window`` finds each window in its run's log
  and checks that it holds exactly 1000 core edges and that the trace
  covers it. The load window runs after ``load_start_ns`` up to
  ``load_end_ns``. The owner-hit window ends at the edge of the figure's
  line.
- ``flow/full_load_power.tcl`` runs in the router's timing engine. It reads
  the TT libraries, the netlist, ``constraints/func.sdc`` with the clocks
  propagated and the parasitics, reads the trace over the window with
  ``read_vcd -nets``, and reports power by group. The register files are
  reported once more with their clock pins' activity set to zero, and the
  difference is their clock pins' share.
- ``scripts/full_load_power.py report`` adds the limits' ``power.macro_mw``
  for each register file, as sign-off does, and writes ``report.txt`` with
  both windows in the groups of ``scripts/power_groups.py``.

The report fails when a window line is missing or repeated, a file is
missing, more than 5% of the pins (or of the clock pins) have no activity
from the trace, a report line is not read by any rule, or the load window
is more than 2% from the sign-off run's ``power_mw``. ``make
window-power-bad`` shows three of these failing: the expand log without its
owner-hit figure, a power report with an extra row, and the trace read one
level above the design, which leaves every pin without activity.

Load window against sign-off
----------------------------

==================  ==============  ==============  ========
configuration       our script, mW  sign-off, mW    change
==================  ==============  ==============  ========
``corinna_zc-eco``  90.546          90.588          -0.05%
``corinna_zc-lp``   67.371          67.494          -0.18%
==================  ==============  ==============  ========

The ECO's sign-off figure is the release 1.3.1 run (``signoff.csv``). The
ECO was laid out again in our build (``make layout``). The groups of its
load window agree with those of ``024-lp-power-baseline.rst`` within 0.06 mW:
clock tree 2.673 against 2.673, flops 6.821 against 6.822, other logic
4.845 against 4.898, register files 76.207 against 76.196. Every pin had
activity from the trace in all four windows.

The derivative's sign-off figure is that of a sign-off run of the same
final layout, whose netlist equals our copy. ``make GRADE=lp window-power``
ran again on the derivative's layout of release 1.4 (commit 012f840, final
DEF ``5578f8c8dfd8``) and gave the same totals, 67.371 and 69.276 mW. The
ECO's layout in our build hashes as the release's (``3e95a7d2c5d9``). Its groups agree with ours
within 0.13 mW: register files 53.059 against 53.059, clock tree 2.741
against 2.741, flops 6.748 against 6.747, other logic 4.946 against 4.824.
In both configurations other logic is the group that differs most, by 1%
and 2.5%.

First owner-hit runs
--------------------

These figures came from the first version of ``make window-power``, which
made the expand run in our simulator:

=================================  ==========  ==========  ==========  ==========
group (mW)                         ECO, load   ECO, owner  lp, load    lp, owner
                                               hits                    hits
=================================  ==========  ==========  ==========  ==========
register files, stated power       32.000      32.000      32.000      32.000
register files, clock pins         43.040      43.040      19.941      21.520
register files, other pins         0.136       0.172       0.087       0.093
register files, leakage            1.031       1.031       1.031       1.031
standard cells, clock tree         2.673       2.673       2.741       2.749
standard cells, flops              6.821       6.940       6.747       6.865
standard cells, other logic        4.845       5.117       4.824       5.018
total                              90.546      90.973      67.371      69.276
=================================  ==========  ==========  ==========  ==========

The owner-hit window costs the ECO 0.43 mW more than the load window, in
flops and logic. The derivative's record files are written at every edge
of the owner-hit window, against 84% to 86% in the load window, which
adds 1.58 mW on the write clocks. Its overflow files were not clocked at
all in either window of our runs, which the next section explains.

Our simulator's expand run
--------------------------

The simulator does not run the expand test in the same order as the bench
simulator that sign-off and ``make port-activity`` use. On the derivative's
RTL and on both final netlists it ends with 5,382 quads, 5,425 results and
1,341 expansions, where the bench simulator ends with 5,383, 5,426 and
1,367 (sign-off's gate-level runs of the ECO give the same quads and
results as its RTL run). The first difference in the register files'
enables is a record write at 45.5 ns instead of 44.5 ns. Every run passes
and prints ``owner_hits_quads_per_kcycle 1000``, but in the simulator's run
no quad of that stream reads an overflow file. On the derivative's netlist
the overflow read clocks do not switch in the window (57,624.5 to
58,624.5 ns, and lane 0's clock last switches at 55,525 ns), and the
simulator's RTL run with the port monitor also counts no overflow read
there. The bench simulator's run reads each overflow file at 60% of the
window's edges (``024-lp-power-baseline.rst``). At the Liberty's 2.69 mW for a pin clocked
every cycle, that run would add about 6.5 mW to the derivative's owner-hit
window, about 75.7 mW in all. That figure is an estimate, not a measurement.

The ECO's overflow files are clocked at every edge whatever the run does,
so its owner-hit figure does not depend on this, apart from the data
activity.

A gate-level run in the bench simulator with the kit's cell models was
tried and failed its own check at core cycle 292 (a write-back that was
not canonical), so that simulator cannot stand in without cell models of
its own. The bench is locked, so the order is not changed here.

Owner-hit window in the bench simulator
---------------------------------------

``scripts/cell_models.py`` writes a model of each cell that the final
netlist uses: an ``assign`` of each output's Liberty function, and, for the
scan flops and clock gates, which have no function there, a flop on the
scan mux and a latch that is open while the clock is low. It stops on any
other sequential cell and on a cell without a Liberty view. The bench's
simulator then builds the configuration's bench around the final netlist,
with ``full_load_trace`` on top and every net traced (nets whose names
begin with an underscore only on request, which the first build left out,
so that the report failed with 48.3% of the pins without activity). The
expand run takes the binary's own random start state.

The gate-level runs end exactly as the RTL runs of the bench simulator. On
the ECO's netlist: 5,383 quads, 5,426 results, 1,367 expansions and 281
overflow reads. On the derivative's, whose bench also runs the 16 overflow
read cases after the owner-hit figure: 6,211 quads, 6,375 results, 1,638
expansions and 294 overflow reads, the same as ``make lp-bench``. Both
place the owner-hit window at 57,861.5 to 58,861.5 ns. ``make
window-power`` and ``make GRADE=lp window-power`` then gave, with the
workload run in our simulator as before and every pin annotated from both
traces:

=================================  ==========  ==========  ==========  ==========
group (mW)                         ECO, load   ECO, owner  lp, load    lp, owner
                                               hits                    hits
=================================  ==========  ==========  ==========  ==========
register files, stated power       32.000      32.000      32.000      32.000
register files, clock pins         43.040      43.040      19.941      27.976
register files, other pins         0.136       0.268       0.087       0.189
register files, leakage            1.031       1.031       1.031       1.031
standard cells, clock tree         2.673       2.673       2.741       2.790
standard cells, flops              6.821       6.952       6.747       6.869
standard cells, other logic        4.845       5.634       4.824       5.555
total                              90.546      91.597      67.371      76.410
=================================  ==========  ==========  ==========  ==========

Each overflow file's read clock switches at 1.2 transitions a nanosecond in
the derivative's owner-hit window, so at 60% of its edges, as ``make
port-activity`` counted on the RTL, and no overflow write clock switches.
The record files' write clocks run at every edge. So the derivative saves
15.2 mW (16.6%) where its saving is smallest, against 23.2 mW (25.6%) on
the load window. The estimate of the section above, 75.7 mW, was 0.7 mW
low, mostly in logic and the register files' data pins.

As a check of the bench simulator's trace, its workload run on the
derivative's netlist was read over the load window by the same steps
(``scripts/full_load_power.py window`` and ``flow/full_load_power.tcl``,
run by hand on the same binary): 67.495 mW against sign-off's 67.494 mW,
where our simulator's trace gives 67.371 mW. Only other logic differs,
4.948 against 4.824 mW.

``make window-power-bad`` on the ECO again failed its three cases as
listed, the scope case now on the bench simulator's trace.

Runs and state
--------------

The runs used commit ea472f7 with the derivative's integration and these
files as uncommitted changes. The derivative's final layout and its
sign-off run were read from another build of the same state
(``WINDOW_POWER_FINAL`` and ``WINDOW_POWER_SIGNOFF``). Each
configuration's target was run in three parts, to time them: the
parasitics and the netlist's copy, the two run logs with ``make -j2``, and
then the target itself::

  make layout
  make window-power
  make window-power-bad
  make GRADE=lp window-power WINDOW_POWER_FINAL=<build>/layout_lp/final \
    WINDOW_POWER_SIGNOFF=<build>/signoff/corinna_zc-lp/report.json

========================================  ===========  ===========
step (wall time, shared machine)          ECO          lp
========================================  ===========  ===========
synthesis, layout and ECO stages          330 s        not run
extraction                                46 s         34 s
workload and expand runs, side by side    323 s        442 s
two power runs and the report             91 s         49 s
bad case, with one power run              50 s         not run
========================================  ===========  ===========

An expand trace takes 1.1 to 1.3 GB and a workload trace 0.14 GB. No sign-off run
was made. ``make window-power-bad`` was run on the ECO alone.

The runs in the bench simulator used commit 9421305 with the new rules and
``scripts/cell_models.py`` as uncommitted changes, on layouts rebuilt in one
build folder that hash as released (ECO final DEF ``3e95a7d2c5d9``, the
derivative's ``5578f8c8dfd8``). The derivative's target wrote into a
folder of its own (``WINDOW_POWER_DIR``), and both read sign-off's figures
from ``signoff.csv``. Each gate-level bench took about 280 s to build,
the two side by side. The expand run with its trace took 31 s on the ECO
and 46 s on the derivative, and its trace 0.9 and 1.2 GB. On commit
a070943, ``make GRADE=lp window-power`` ran again into its own empty folder
(``build/window_power_lp``) and gave the same totals, 67.371 and 76.410 mW,
in 8.6 minutes.

Not checked
-----------

- The two windows come from two simulators: the load window from ours,
  the owner-hit window from the bench's. On the load window they differ by
  0.12 mW, all in other logic (section above).
- The bench simulator's cell models are written here, not taken from the
  kit. What holds them is that the gate-level runs end as the RTL runs do
  and that the load window then equals sign-off's figure. The models are
  not proven equal to the kit's cells.
- Glitches are not counted, since the runs have no cell delays, as in
  sign-off.
- The register files' power is what their Liberty and the limits state, as
  in sign-off.
