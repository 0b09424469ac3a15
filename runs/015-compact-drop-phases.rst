Drop of the compact outline between bump phases
===============================================

The compact outline gives its whole M9 straps as supply pins, so the chip
may place the die at any phase of its two 40 um bump grids. Sign-off's drop
check had been run at 24 phases on a 10 um and 5 um step (the record *Sign-off
of the compact outline, and its drop at every bump phase*, section *Drop at
every bump phase*). Its worst was VSS 1.724% at (20, 30), 0.28 points under
the 2% limit, while neighbouring phases 5 um apart differed by up to 0.35
points. Here we search the whole 40 um square of phases for each rail's worst
instead of stepping finer. As before, a phase is the position of the first
VDD bump from the die's lower left corner, and the VSS bumps lie half a pitch
further in x and y.

Feed points of any phase
------------------------

``scripts/feed_phases.py`` reads the M9 straps and the die from the grid
stage's DEF and writes the feed points of any phase by the grid stage's rule.
It writes all 64 of the grid stage's phase files again, byte for byte. With
the VSS strap at x = 45.2 um taken out of the DEF, 24 of the 64 differ, among
them (20, 30), and the bad case fails as it must::

    make OUTLINE=compact drop-phases        # compare, cells of phase, one file per minimal strap set
    make OUTLINE=compact drop-phases-bad
    make -j2 OUTLINE=compact drop-phase-runs [DROP_RUNS="NAME ..."]
    make OUTLINE=compact drop-phase-table [DROP_RUNS="NAME ..."]

Each run is sign-off's drop check alone, in a folder of its own::

    signoff run signoff/corinna_zc_compact.toml --only ir -D feed_points=drop_phases/NAME \
      --out build/signoff/ir-NAME

``-D feed_points`` replaces the entry of ``[vars]`` in the configuration's
include ``build/layout_compact/pdn/$feed_points.toml``, relative to the
project's root. So ``phases/phase_20_30`` reads the grid stage's file and
``drop_phases/NAME`` the files written here. The layout is the compact
build of release 1.1, whose final DEF is the one of the earlier record
(sha256 ``e773cd3a764a...``), and a run of the grid stage's (20, 30) file read
1.4123% and 1.7239% as there. Its VSS worst lies at lane 3's record file
(96.736, 70.416 um). The earlier record names lane 0's overflow file, which
is where VDD is worst at that phase.

Method
------

A rail's feed points are the straps under its pads times the points of each
pad row. The straps change with phase_x alone, where a pad edge passes a
strap edge or a column of bumps leaves the die. The row points change with
phase_y alone, where a point passes a strap end or a row of bumps leaves the
die. ``drop-phases`` lists these cells in ``build/layout_compact/pdn/drop_phases/patterns.txt``:
40 cells of phase_x and 21 of phase_y for VDD, 39 and 23 for VSS.

- In x, fewer straps under the same rows can only raise the drop, so only
  the strap sets that hold no smaller set need a run. VDD has 18 of them
  (13 with 8 straps, 5 with 9) and VSS has 16 (2 with 7 straps, 14 with 8).
- In y, each rail has one cell with fewest points: phase_y 8.56 to 9.00 um
  for VDD (5 and 12 points a strap) and 28.56 to 29.00 um for VSS (3 and
  12). There the top 30 um of the die has no bump of that rail, and the
  record files near y = 70 um sit in that band.
- Within a cell of phase_y the rows slide along their straps. Sign-off
  holds every M9 node under a point's 2 um square at the supply, the squares
  of a row overlap, and M9 carries no load. So a row acts as the stretch of
  strap between its end squares, and an *envelope* that feeds only the
  stretch common to every phase of the cell reads at least the drop of any
  of them.
- VDD and VSS are solved apart, so one file carries one rail's feed of one
  cell and the other rail's of another. Names give each rail's phase, or its
  phase_x and range of phase_y for an envelope.

Envelopes of the fewest-point cells
-----------------------------------

Every minimal strap set was fed as the envelope of its rail's fewest-point
cell (VDD phase_y 8.56 to 9.00, VSS 28.56 to 29.00). The points column gives
VDD and VSS.

=====================  =====================  =======  =======  =======
VDD phase_x (straps)   VSS phase_x (straps)   VDD (%)  VSS (%)  points
=====================  =====================  =======  =======  =======
13.32 (8)              33.32 (7)              1.626    1.666    144/112
16.40 (8)              34.80 (7)              1.520    1.887    144/112
18.00 (8)              0.10 (8)               1.733    1.778    144/128
19.60 (8)              1.20 (8)               1.738    1.960    144/128
22.80 (8)              2.80 (8)               1.679    1.951    144/128
24.40 (8)              6.00 (8)               1.685    1.851    144/128
26.00 (8)              7.60 (8)               1.596    1.871    144/128
29.20 (8)              9.20 (8)               1.794    1.864    144/128
30.80 (8)              12.40 (8)              1.806    1.915    144/128
32.40 (8)              14.00 (8)              1.620    1.910    144/128
35.60 (8)              15.60 (8)              1.702    1.715    144/128
37.20 (8)              18.80 (8)              1.717    1.822    144/128
38.80 (8)              20.40 (8)              1.420    1.833    144/128
2.00 (9)               22.00 (8)              1.381    1.620    162/128
3.60 (9)               26.80 (8)              1.397    1.626    162/128
5.20 (9)               28.40 (8)              1.427    1.681    162/128
10.00 (9)              33.32 (7)              1.355    1.666    162/112
11.60 (9)              34.80 (7)              1.641    1.887    162/112
=====================  =====================  =======  =======  =======

The two 7-strap sets of VSS, which leave the right of the die without a
bump, are not the worst. What counts is a record file in a gap between fed
straps. VSS is worst with phase_x 0.6 to 1.8 um, where no VSS strap between
x = 26.0 and 58.0 um is fed and lane 1's record file stands at 44.5 um. VDD is
worst with phase_x 30.2 to 31.4 um, where none between 74.0 and 106.0 um is
fed and lane 2's record file stands at 88.4 um. Both read highest at that
file, near y = 70 um. The two VSS sets that were run twice read the same to
four places.

Worst strap sets across phase_y
-------------------------------

The worst strap set of each rail (VDD phase_x 30.8, VSS 1.2) at real phases
in and beside the fewest-point cell, and at envelopes of the cells on either
side and of the cell with fewest points at the other end of the die.

=====================  =====================  ========  =======  =======  =======
VDD phase_y            VSS phase_y            feed      VDD (%)  VSS (%)  points
=====================  =====================  ========  =======  =======  =======
8.57                   28.57                  phase     1.8059   1.9593   136/120
8.78                   28.78                  phase     1.8059   1.9499   136/120
8.99                   28.99                  phase     1.8059   1.9500   136/120
8.78 to 8.79           28.78 to 28.79         envelope  1.8064   1.9497   152/136
9.01                   29.01                  phase     1.8119   1.9514   144/128
9.20                   29.20                  phase     1.7791   1.9529   144/128
9.80                   29.80                  phase     1.7701   1.9549   144/128
10.59                  30.59                  phase     1.6879   1.8406   144/128
9.00 to 10.60          29.00 to 30.60         envelope  1.8057   1.9647   144/128
7.80 to 8.56           27.80 to 28.56         envelope  1.4900   1.4817   184/152
0.00 to 1.00           23.00 to 24.20         envelope  1.5273   1.5347   184/144
=====================  =====================  ========  =======  =======  =======

The envelope of 8.78 to 8.79 has the stretches of phase 8.78 with its
points spaced anew, and reads within 0.0005 points of it. The cells beside
the fewest-point ones read lower, except the VSS cell above, whose envelope
reads 1.9647%. That envelope loses 1.6 um of every row, and the real phases
of the cell read 1.9514 to 1.9549% for VSS.

Sign-off's solver does not hold the envelope's bound exactly. Phase 9.01
reads 0.006 points over the envelope of its own cell. A point whose square
is centred on an M8 to M9 via raises the drop instead of lowering it. We
added such points inside the stretches of phases 8.99 and 28.57 (two a strap)
and VDD rose from 1.8059 to 1.8117 and VSS from 1.9593 to 1.9627. Points that
only lengthen the lower VDD stretches, off the via centres, changed nothing
(1.8059). At 9.01 the lowest point of each row is pushed inside the strap end
onto the via at y = 10.0 um. Phases 9.20 and 29.20 put five VDD and four VSS
points a strap on via centres and still read under their envelopes. In the
two fewest-point cells no point of any phase lands on a via centre, so there
the bound needs no allowance.

The whole configuration at phase (1.2, 28.57), both rails from the one file,
read VDD 1.0597% and VSS 1.9593% (240 and 120 points). So did phase
(1.2, 28.6), from the file that ``drop-phases`` writes for ``DROP_PHASE``.

Conclusion
----------

- The worst phase found is (1.2, 28.57) for VSS, 1.959% (13.7 mV at lane 1's
  record file, 44.464 um, 70.416 um), 0.235 points above (20, 30) and 0.041
  under the limit. Every phase of the cell 0.6 to 1.8 by 28.56 to 29.00 um
  gives the same strap set, and the envelope bounds the cell at 1.960%.
- VDD is worst at (30.8, 9.01), 1.812% (12.7 mV at lane 2's record file,
  88.376 um, 70.8 um), 0.188 under the limit.
- For the fewest-point cell of each rail a bound holds for every phase of
  every strap set: VDD 1.806% and VSS 1.960%. Around the worst strap sets the
  neighbouring cells are bounded at 1.806% and 1.965%, plus the via-centre
  effect, which we saw at 0.006 points at most. Every phase of these cells is
  under the limit by 0.03 points or more.
- The sweep of the earlier record missed the worst because none of its
  phases has phase_x in 0.6 to 1.8 um. At phase_x 0 the strap at 51.6 um
  still feeds lane 1's record file, and (0, 30) read 1.646%.

The released configuration keeps ``[vars] feed_points`` at (20, 30), so that
its recorded figures stay those of release 1.1, and its comment now names the
worse phase. Phase (1.2, 28.6) is run with ``make OUTLINE=compact
drop-phases`` and ``-D feed_points=drop_phases/phase_01.20_28.60``, and the
integration notes give 1.96% as the compact outline's drop. At that phase VDD
reads 1.06%, so VDD's own worst rests on this record alone.

Not checked
-----------

- Only the fewest-point cell of each rail is bounded for every strap set.
  The other cells of phase_y were run for the worst strap set alone (three
  cells, envelopes), and elsewhere rest on the sweep of the earlier record,
  which read 0.16 to 0.39 points lower away from phase_y 10 (VDD) and 30
  (VSS).
- The bound assumes that the solver gains nothing from a feed point inside
  a fed stretch. That held to 0.0005 points, except on via centres, whose
  effect we measured for one or two phases of each rail only.
- The drop rests, as before, on the 20 um pads of release 1.0, no drop in
  the package and the register files' typical-only view.
