Sign-off of the compact outline, and its drop at every bump phase
==================================================================

Drop at every bump phase
------------------------

The compact LEF gives its whole M9 straps as supply pins, so the chip may
place the die at any phase of its two 40 um bump grids. We ran sign-off's
drop check alone at every phase on a 10 um step, and at 5 um around the two
worst, each in its own folder::

    signoff run signoff/corinna_zc_compact.toml --only ir -D feed_points=phases/phase_X_Y \
      --out build/signoff/ir-phase-X-Y

The layout was that of commit 5294285 (scan enable port buffer and hold
repair, spares on their units' root clocks, 38 pF of decap), which the
release commit builds unchanged (its final DEF has the same sha256,
``e773cd3a764a...``). A phase is the position of the first VDD bump from the
die's lower left corner. The VSS bumps lie half a pitch further in x and y.
A bump feeds the die when its centre lies over it, as a 20 um pad on the
straps of its rail wholly under it, so the number of feed points changes
with the phase.

==========  ========  ========  ===========  ===========
phase (um)  VDD (%)   VSS (%)   VDD points   VSS points
==========  ========  ========  ===========  ===========
0, 0        1.023     1.310     198          176
0, 10       1.272     1.291     162          192
0, 20       1.169     1.259     216          160
0, 30       1.048     1.646     216          128
10, 0       1.062     1.280     198          198
10, 10      1.277     1.256     162          216
10, 20      1.199     1.218     216          180
10, 30      1.099     1.585     216          144
15, 30      1.240     1.597     216          144
20, 0       1.412     1.409     176          176
20, 10      1.666     1.380     144          192
20, 20      1.478     1.365     192          160
20, 25      1.412     1.371     192          144
20, 30      1.412     1.724     192          128
20, 35      1.417     1.553     192          152
25, 10      1.499     1.178     162          216
25, 30      1.259     1.488     216          144
30, 0       1.457     1.209     198          198
30, 5       1.443     1.207     198          216
30, 10      1.705     1.180     162          216
30, 15      1.543     1.127     189          216
30, 20      1.522     1.152     216          180
30, 30      1.458     1.541     216          144
35, 10      1.515     1.364     162          168
==========  ========  ========  ===========  ===========

Every phase passes the 2% limit. The worst is (20, 30), where VSS reads
1.724% (12.1 mV) at lane 0's overflow file. There the VSS bumps stand at
x = 0, 40, 80 and 120 um, and the column at x = 0 has no VSS strap wholly
under its pad, so three columns of two bumps feed the rail. VDD is worst at
(30, 10), 1.705% at lane 2's record file, the phase that the grid stage's
estimate had put first. The sign-off configuration is now fed at (20, 30).

The estimate ranked VDD as sign-off does but not VSS: at (20, 30) it read
VDD 2.166% and VSS 1.955%, at (30, 10) VDD 2.235% and VSS 1.829%, so it
reads 1.3 to 1.5 times sign-off on this grid. Its worst VSS phase, (35, 30)
at 2.052%, is not among the ones that sign-off ran, and its neighbours at
(30, 30) and (20, 35) read 1.541% and 1.553%.

Not checked
-----------

- Phases between the ones in the table were not run. The drop moves by up
  to 0.35 points between phases 5 um apart, where a row or column of bumps
  comes onto or leaves the die, so a phase off this grid could read higher
  than 1.724%. The margin to the limit is 0.28 points.
- The drop assumes the 20 um pads of release 1.0 and no drop in the
  package, and rests on the register files' typical-only view, so it is an
  estimate.
