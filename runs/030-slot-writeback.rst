The slot_writeback ECO
======================

With eight dirty tiles and nothing in flight, one quad or ``CLEAR`` of an
uncached tile started three write-backs, where the specification (section
Write-backs) asks for one for each waiting packet (R26 in the design review).
This record follows the ECO ``slot_writeback`` from the failing bench cases to
the layouts of the three ECO configurations and the low-power derivative. The
rule and its cases are in the specification, section Slot write-back ECO.

Cause
-----

``slot_wanted`` in the tag unit is true while no slot is INVALID or
VALID_CLEAN and the head or the look-ahead misses, or the head clears an
uncached tile. A slot that is already EVICTING for the waiting packet is
neither, so the wish stays true after the first write-back starts, and each
cycle with a free write-back credit starts another, up to
``max(1, BUFFER_BEATS/2)``. The block-pressure path already waits while an
owner is EVICTING, which is why a quad that waits for a block writes back
one owner.

The mend counts the open write-backs against the waiting packets. The fill
and evict unit already adds the active write-backs, the registered start and
the registered B response for its credit, which is exactly the number of
EVICTING slots, and brings that sum out as ``writebacks_open``. One more
write-back starts only while the sum is below the number of waiting packets,
one for the head's miss or clear, one for the look-ahead's miss, and one for
both when they name the same tile.

Failing runs before the mend
----------------------------

The bench patch adds four cases. ``make eco-bench-unmended`` runs them on the
``flush_order`` RTL, before the mend, where each fails at all eight B
latencies (``030-slot-writeback/unmended_bench.txt``, as the target writes
it, shortened here)::

  test=one_miss_one_writeback seed=37
  BENCH FAIL ...: one_miss_one_writeback: 3 AW (T0 T1 T2) at B latencies 0 1 4 12 30 55 80 105,
  expected 1 AW (T0). Then quads to T1 to T7 gave 2 AR (T1 T2) ...

  test=two_misses_two_writebacks seed=39
  BENCH FAIL ...: two_misses_two_writebacks: 4 AW (T0 T1 T2 T3) at B latencies 0 1 4 12 30 55 80 105,
  expected 2 AW (T0 T1). ...

On the ECO's RTL ``make eco-bench`` passes every run: the twelve standard
runs, the six flush cases and the four new ones alone, and
``flush_quad_flush_held`` fails as it must. In ``two_misses_two_writebacks``
at a B latency of 80 the second AW left 18 fabric cycles after the first and
before its B response, so the look-ahead's write-back still overlaps the
head's.

The hot-set run (``make eco-hot-set``, ``030-slot-writeback/hot_set.txt``)
streams 3,000 quads, 66 of them to new tiles:

========================  =====  ===========  ===========================
RTL                       fills  write-backs  ideal fills and write-backs
========================  =====  ===========  ===========================
ECO ``slot_writeback``    231    231          231, 231
before the mend           349    349          231, 231 (fails, +51%)
========================  =====  ===========  ===========================

In trials of the same stream on seeds 42 to 49 the ECO's RTL equalled the
ideal count every time and the RTL before the mend was 40% to 53% over it.

Mapping onto the released netlists
----------------------------------

Neither the count nor the two waiting packets have nets of their own in the
released netlists. A random simulation of each final netlist, with the
registers set at random and the RTL's signals computed from the same
registers, found the credit's sum as the parities and majorities of three
groups of three bits and the start, the head's and the look-ahead's misses
and ``slot_wanted``, whose only load on the 1.0 and compact outlines is the
inverter in front of ``_41406_``. Sign-off's equivalence then proved each
final netlist equal to the ECO's RTL.

The first mappings put the count after ``slot_wanted``, and on the compact
outline's spares the chain through several islands came out far too slow.
The gates were then moved so that ``slot_wanted``, the free slot and the
misses reach the cut through no more gates than in the release, with the
count's gates on the paths that have slack. The table gives the slack at the
cut after each step, from the edit stage's placement estimate at SS.

=======================================================  ==================  ==================  ==================
mapping                                                  1.0 outline         compact outline     fast grade
=======================================================  ==================  ==================  ==================
released netlist                                         +25.7 ps            +94.4 ps            +76.0 ps
EVICTING decoded from each slot, 26 spares               \-                  -522 ps             \-
credit's sum, count gating ``slot_wanted``, spares       \-                  -339 ps             -220 ps
count gating the misses, 9 and 10 spares                 \-                  -177 ps             -198 ps
late signals at the cut's last gate, nearest islands     \-                  -63 ps              -150 ps
same, islands named for the paths that bind              \-                  +21.5 ps            -237 ps
same, new cells on fill and decap, RVT                   +5.8 ps             \-                  +3.9 ps
same, new cells, LVT                                     +12.3 ps            \-                  +43.4 ps
=======================================================  ==================  ==================  ==================

On the fast grade the credit's parities come from weak XNOR cells and
arrive about 100 ps later than on the other outlines, and the islands
beside the cut (x6y2, where the ``flush_order`` change sits, and x6y3) hold
too few free spares for the count. Every spare mapping left paths of more
than 100 um of x1 wire between islands, so the grade takes 15 new cells in
LVT on sites that held fill or decap, and its spares stay free. The compact
outline stays metal-only, and with sign-off's parasitics its cut has
+36.1 ps.

Sign-off
--------

Each configuration was then signed off whole with ``--record`` on the main
build, one run at a time, with every own check after it. All four gave
SIGNOFF PASS, and sign-off's equivalence proved each final netlist equal to
the ECO's RTL (the derivative's to its own RTL):

===============================  ==================  ==================  ==================  ==================
figure                           ``corinna_zc-eco``  compact ECO         fast ECO            ``corinna_zc-lp``
===============================  ==================  ==================  ==================  ==================
setup at SS                      +26.2 ps            +11.1 ps            +38.5 ps            +28.1 ps
worst hold                       +4.8 ps             +5.7 ps             +5.7 ps             +12.7 ps
full-load power at TT            90.6 mW             90.3 mW             96.5 mW             67.7 mW
cells added, removed             21, 0               0, 0                15, 0               new layout
nets rerouted                    45                  46                  43                  \-
frozen check                     10 of 10            14 of 14            14 of 14            \-
views comparison                 20 of 20            20 of 20            20 of 20            20 of 20
===============================  ==================  ==================  ==================  ==================

Setup and hold are within 0.1 ps of release 1.4 on the 1.0 and compact
outlines, and the fast ECO's setup rose from +37.0 ps. The 1.0
outline's 21 cells are the 8 of ``flush_order`` and the 13 of this change.
Coverage stayed at 100% of lines and branches, and mutants at 27 of 30 and
18 of 20 on the ECO configurations and 26 of 30 and 18 of 20 on the
derivative, with the same survivors. The derivative's bench also passed all
22 of its runs in the four-state simulator (``make lp-bench-four-state``).

The derivative was laid out again from its RTL, which now carries the
change, with the flow of release 1.4. Its power on the load window is
67.7 mW against the 67.5 mW of release 1.4 and a goal of 72.5, and its views
comparison now passes all 20 items: the model's hold for ``blend_ready`` no
longer differs from the flat timing by more than the tolerance in this
layout.

Not run
-------

- ``make eco-drc-windows`` on the new ECO layouts. A run on the compact
  ECO was started and stopped after 30 minutes, because its two DRC jobs
  oversubscribed the machine beside a sign-off run, before any window was
  drawn. Sign-off's DRC check passed on each layout with its default seed.
- The four new cases at the other crossing buffer depths.
- The search that found the nets in the released netlists was a scratch
  script, not kept. The nets it named are listed in the ECO's settings,
  and sign-off's equivalence proves each mapping.
- The protocol models: the messages model lets a write-back start whenever
  a packet waits and no slot is free, so it still allows the frozen
  behaviour and does not check the count. That every waiting packet still
  gets its slot rests on the argument of the specification, section Slot
  write-back ECO, and on the bench.
