Compact outline: supply pins and slice step
-------------------------------------------

The compact derivative holds the same netlist as Release 1.0 on a
132.840 x 88.560 um die. Its grid ends in straps of 2.0 um at a pitch of
6.4 um for each rail, vertical on M9 and horizontal on M8. The first VDD
strap is centred 10.0 um from the die's lower-left corner in x (M9) and in y
(M8), and the VSS straps lie half a pitch, 3.2 um, beyond the VDD straps.
The figures below come from the compact layout of commit 847386f and the
views that ``make OUTLINE=compact views`` built from it.

Every M9 strap of the compact die is a supply pin of its LEF, drawn exactly
as the strap: 20 rectangles for VDD, each 78.8 um long (y from 9.0 to
87.8 um), and 19 for VSS, each 72.4 um long (y from 12.2 to 84.6 um). M9 is
blocked outside them, and M1 to M8 over the whole die, as on the 1.0
outline. ``make views-compare`` holds each pin to one strap of its own net
in the final DEF and each strap to one pin.

The chip may therefore place the die at any phase of its two 40 um bump
grids. A 20 um pad has vias to every strap of its own rail that lies wholly
under it, and at a strap pitch of 6.4 um a pad covers two or three of them.
Near the die's edges, and across the seam between two stepped slices, it
covers fewer, because the straps end short of the top and bottom edges and
the pitch breaks at the seam (in x, 11.24 um between the last VDD strap of
one slice and the first of the next, and 17.64 um for VSS). The drop of the
derivative is judged with the grid fed in exactly this way, counting every
bump whose centre lies over the die on the strap lengths under its pad, at
the phase that the power grid stage's estimate on a 5 um step finds worst
(first VDD bump at 30.0, 10.0 um).

Slices of the compact outline may be stepped by the die size. The 1.0 LEF
pins only the straps under the bump sites, so a slice of either outline
built on its terms must be stepped by whole bump pitches, and each slice then
takes 160 x 120 um of the chip.

======================  ==============================  ====================================
item                    Release 1.0                     compact derivative
======================  ==============================  ====================================
die                     143.532 x 96.660 um             132.840 x 88.560 um
M8 and M9 straps        1.6 um, 8.0 um pitch a rail     2.0 um, 6.4 um pitch a rail
first VDD strap         10.0 um from the corner         10.0 um from the corner
supply pins             M9 under the bump sites,        every M9 strap,
                        33 VDD and 18 VSS               20 VDD and 19 VSS
bump phase              fixed, VDD at 10 + 40i um       any
slice step              160 x 120 um                    132.840 x 88.560 um
======================  ==============================  ====================================

The drop analysis assumes these pads, so the chip must give each bump a
20 um pad with vias to every strap of its rail wholly under it. Its own drop
check must count the block's share, as on the 1.0 outline.
