Release 1.0
===========

Release 1.0 is commit 8e2170b. It was cloned into an empty folder with an
empty build folder, and ``make signoff`` rebuilt synthesis, the layout to
the GDS, the whole sign-off, the views and their comparison, the
equivalence of the final netlist and the own checks. It finished in 19
minutes 11 seconds with every step passing::

    SIGNOFF PASS corinna_zc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    compare_views: 20 passed, 0 failed
    Verdict: EQUIVALENT (exit 0)
    SCAN PASS 16 chains, 777 shifts at 10 ns
    RESET PASS 7 control outputs known after every release
    power PASS: idle standard-cell power is 3.8% of full load, within 15%
    census PASS: no excluded cell, SLVT 5.7% of 34790 instances
    census PASS: no excluded cell, SLVT 10.2% of 38986 instances
    census PASS: no excluded cell, SLVT 1.3% of 42604 instances

The final DEF equals the one that the record run of ``runs/008`` read, byte
for byte. The GDS differs only in its header's date.

``signoff run signoff/corinna_zc.toml --release`` then ran on that build in
12 minutes 53 seconds and passed the release bars, with nothing pending and
nothing left unrun::

    PASS  slack        36 of 36 items passed, 148 s
    PASS  drc          3 of 3 items passed, 532 s
    PASS  mutants      2 of 2 items passed, 575 s
    PASS  clocks       16 of 16 items passed, 765 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS corinna_zc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check held all 24 recorded figures to ``runs/signoff.csv``, each
equal to the recorded value. ``make release-records`` wrote the table of
every bench run, the report excerpts and the census of that run into
``runs/release-1.0/``.

=====================================  ==================  =====================
figure                                 limit               release
=====================================  ==================  =====================
setup slack, SS                        >= 0                +26.2 ps
hold slack, FF                         >= 0                +13.7 ps
hit, eight-tile and owner-hit streams  >= 1000 quads/kcyc  1000, 1000, 1000
hit latency                            <= 8 cycles         5
die area                               <= 13,880 um2       13,874 um2
static drop, VDD and VSS               <= 2%               1.27%, 1.66%
power at TT, full load                 \-                  90.6 mW
idle standard-cell power / full load   <= 15%              3.8%
coverage, lines and branches           >= 90%              100%, 100%
mutants caught, all and control        26/30, 14/20        27/30, 18/20
placed cells                           \-                  42,604
SLVT share, final netlist              <= 35%              1.3%
=====================================  ==================  =====================

The views took about 95 seconds of sessions, of which 27 s was the
extraction and 6 s each Liberty model. Their comparison with the block
passed all 20 items: the LEF's 1,219 signal pins equal the final DEF's in
name, direction, side, layer and shape, the SPEF equals sign-off's
parasitics, and every port's setup and hold in each model lies within the
tolerance of flat timing under the same budgets (2 ps, plus 0.6 ps a fF of
pin capacitance on inputs, and never more than 2 ps optimistic on setup).
The worst ports of functional mode, with slacks in ps:

==============  ======  =====  =====  =====================  =====
port            corner  check  flat   flat without CRPR      model
==============  ======  =====  =====  =====================  =====
blend_data[1]   SS      setup  42.4   33.1                   32.3
rast_data[343]  SS      hold   31.1   31.1                   31.0
rast_data[29]   SS      setup  332.9  332.9                  321.8
rast_data[29]   SS      hold   91.0   91.0                   100.1
blend_data[1]   FF      setup  283.4  281.2                  280.9
axi_rdata[196]  FF      hold   15.7   15.7                   15.6
rast_data[29]   FF      setup  444.5  444.5                  438.3
rast_data[29]   FF      hold   47.3   47.3                   53.3
==============  ======  =====  =====  =====================  =====

The first two of each corner are the worst flat slacks, and the other two
the largest difference between model and flat timing, on the longest input
wire, which the model folds into the pin capacitance.

Not checked
-----------

- The release run checked DRC on 36 of the die's 150 windows, and the
  register files have no layout, so the GDS holds them as empty cells.
- Paths through the register files, power and drop rest on their
  typical-only view, and no dynamic drop analysis was run.
- The LEF has not been used in a chip-level place and route, and the
  power-aware netlist has not been through LVS.
- ``make model``, ``make bench-depths`` and ``make bench-four-state`` are
  not part of ``make signoff`` and were not run on this clone. The bench
  changes of this release were run through ``make bench-depths`` and the
  four-state runs of ``core_reset`` seed 8 and ``fabric_reset`` seed 9 on
  the working tree before commit eefb4da, and the protocol models did not
  change.
- The memory of the runs was not measured.
