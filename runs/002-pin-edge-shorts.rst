Shorts at lane 2's register file pins
=====================================

The first detailed route of the block stopped with 319 violations after four
rounds, and the extraction behind it refused the layout::

    Violations left: 128 Metal Spacing on M4, 76 Short on M4, 50 Lef58EolKeepOut on M4,
      27 Lef58SpacingEndOfLine on M4, 26 Corner Spacing on M4, 8 Lef58EolKeepOut on M5, ...
      21 at ( 91.58 83.52 ) - ( 91.69 84.84 ): pins or wires hemmed in by obstructions or supply wires
    [ERROR RCX-0577] 76 faults of the layout; no parasitics are kept.

Every marker lay on the west edge of lane 2's two register files
(x = 91.6 um), between a signal wire and the macro's own VDD or VSS rail::

    violation type: Corner Spacing
        srcs: net:_08616_ net:VDD
        bbox = (91.6190, 62.0400) - (91.6420, 62.0640) on Layer M4

Cause
-----

The register files' signal pins are 24 nm squares on M4 at the very edge of
the macro, and the macro's M4 rails start 24 nm further in. Lane 2's macros
stand at x = 91.594 um, which puts an M5 track (48 nm pitch, 12 nm offset) at
91.596 um, inside the pins. The router dropped vias from that track onto the
pins, and their M4 landing reached the rails. Lane 0's macros, also facing
west, stand at x = 35.110 um, where the nearest M5 tracks lie 10 nm and 38 nm
off the pins, so the router entered those pins on M4 and left no marker. The
east-facing macros of lanes 1 and 3 were clean too.

Fix
---

``flow/route.tcl`` puts an M5 routing blockage 0.1 um wide over the pin edge
of every register file before global routing. The router then reaches the pins
on M4 from the channel.

==========================  ===========  ===================  ==================
route                       violations   setup, extracted     hold, extracted
==========================  ===========  ===================  ==================
without the blockage        319          not extracted        not extracted
with the blockage           0            +16.3 ps             +5.4 ps
==========================  ===========  ===================  ==================

The violation count of the first round was 3,465 without the blockage and
3,217 with it. With it the count reached zero in the fifth round, and the
whole detailed route took under half a minute on four threads.

Open point
----------

The blockage treats the symptom. Macro origins chosen so that no M5 track
falls inside the pins would remove the cause, and that belongs to the macro
placement script.
