Static drop over the register file columns
==========================================

The second whole sign-off run passed timing, routing, DRC and LVS, but the
static drop missed the 2% limit on both rails::

    fail drop/VDD: 2.9973 % (at most 2), 21 mV at g_lane[3].u_lane.u_record_ram.u_macro (104.134, 78.624)
    fail drop/VSS: 3.7021 % (at most 2), 25.9 mV at g_lane[2].u_lane.u_record_ram.u_macro (95.774, 78.24)
    note: static, with ideal supplies: VDD at the 12 points of power.sources; VSS at the 6 points of power.sources

Cause
-----

Of the 93.7 mW at full load, 76.1 mW is drawn by the eight register files:
their Liberty clock power and the 5 mW (record) or 3 mW (overflow) that the
specification adds for each. Both hot spots lie on the record files of the
column at 0.7 of the width, between VSS bumps. Each bump was fed at one point,
a 1.6 um square on one M9 strap, and the files' M4 rails reached the grid
through 0.12 um M5 straps.

We repeated the analysis with the router's own grid solver and sign-off's
instance powers, setting one layer's resistance to 1% at a time. That solver
reads about 1.7 times sign-off's figure, so we used it only to rank changes.
The worst VSS drop (4.84% in that solver, with the bumps as pads) fell most
when M5 lost its resistance (to 2.79%), then M6 (3.48%) and the macros' own
M4 (3.95%). M7, M8 and M9 mattered less.

Fix
---

- ``flow/pdn.tcl`` gives the register files M5 straps of 0.408 um at the
  same 2.16 um pitch, kept 0.46 um off the pin edge, and M7 straps of their own
  (0.544 um, 5.4 um pitch) joined to the core M6 and M8 straps. Extra M6
  straps over the macros gained nothing in the solver and were left out, which
  keeps M6 free for the wires that cross the columns.
- Each bump is now taken as a 20 um pad whose vias land on the three M9
  straps of its own rail under it, so ``power_sources.toml`` holds a row of
  points along each of those straps (264 for VDD, 216 for VSS) instead of one
  point a bump.

====================================  ============  ============
grid and feed (router's solver)       VDD           VSS
====================================  ============  ============
first grid, one point a bump          4.97%         6.28%
first grid, pads                      3.73%         4.77%
wide M5, pads                         2.59%         3.44%
wide M5 and macro M7, pads (kept)     2.21%         2.91%
====================================  ============  ============

==========================  ====================  ====================  ==========
sign-off                    VDD                   VSS                   power
==========================  ====================  ====================  ==========
before                      2.997% (21.0 mV)      3.702% (25.9 mV)      93.7 mW
after                       1.268% (8.9 mV)       1.662% (11.6 mV)      90.1 mW
==========================  ====================  ====================  ==========

The power fell because the RTL gained clock gates on the crossing FIFOs'
storage between the two runs. The new worst points lie at lane 0's record file
clock buffer (VDD) and lane 1's overflow file (VSS).

Open points
-----------

- The 20 um pad, with vias to every strap of its rail under it, is an
  assumption about the package. Integration must provide at least that, or
  the drop must be judged again with the real pads.
- The register files' power is the typical-only Liberty view plus the
  specification's figures, so both drops are estimates.
- The drop of the parent level comes on top of these figures.
