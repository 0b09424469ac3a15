Cost of the flush order rule, and two pending flushes
=====================================================

Two bench additions to the ``flush_order`` patch, both outside the locked
bench: a run that measures what the rule costs, and a check of the
reference model's limit on pending flushes. The specification gives the
reasoning in section Flush order ECO, subsections Cost and Two pending
flushes, and the testbench notes give the stimulus.

Cost
----

``+test=flush_cost`` (seed 20): six hot tiles take most quads, one quad in
50 misses on one of 24 cold tiles, a ``FLUSH`` follows every 200 to 400
quads, 40 in all, and blending takes a result in half the cycles. The
marker's issue does not show at the ports, so each flush is timed from its
last B response, which the issue follows by a fixed crossing, to the next
AR. ``make eco-flush-cost`` runs it on the patched RTL and then on the
frozen RTL. The frozen run had the order check turned off by
``+no_order_check``, since it would end at the first overtaken marker; the
bench fails any other run that gives that plusarg, and the target shows it
failing on ``random`` seed 10 (``tests/cases/flush_cost_bad``).

``runs/021-flush-order-cost/flush_cost.txt``, as the target writes it:

=====================================  ============  ========================
figure                                 patched RTL   frozen RTL, order check
                                                     off
=====================================  ============  ========================
flushes timed                          40            40
last B to next AR, mean (cycles)       21.2          13.7
last B to next AR, longest (cycles)    24            14
cycles of the run                      50,381        49,924
quads per 1,000 cycles                 236           239
=====================================  ============  ========================

The rule costs about 8 cycles a flush on the wait and 11 on the run's
length, 0.9% of a run with a flush every 300 quads. A 60 Hz frame is 16.7
million core cycles, so 100 flushes a frame lose about 1,100 cycles, under
0.01%. The cost does not matter at a frame's flush rate. The run does not
cover a marker that waits behind seven reserved results with blending slow,
which adds their transfers to the wait.

Two pending flushes
-------------------

The locked reference model compares L2 at a marker's first offer with one
image kept for all flushes whose markers have not been offered. The plan
took ``FLUSH``, a quad and a second ``FLUSH`` with both pending to be
unreachable under the rule. The first run of the case
``flush_quad_flush_held`` (a quad, ``FLUSH``, a quad to an uncached tile,
``FLUSH``, with ``blend_ready`` low) showed it reachable on the patched RTL:
the tag unit pops the first ``FLUSH`` from S0 when its marker issues, and
the link takes the second ``FLUSH`` into S0 behind the waiting quad before
the marker can be offered. With the check turned off in a scratch copy, the
run failed on the model's false L2 mismatch at core cycle 511; a ``CLEAR``
in place of the quad gave the same at core cycle 411.

The bench patch therefore fails a run that takes a ``FLUSH`` while another
flush is pending and a pixel has been written since, naming the model's
limit. The standard runs and the six earlier cases pass with the check on
(``make eco-bench``, 18 runs), since the random stimulus sends a ``FLUSH``
only when none is pending. The case stops at the check on both RTLs:

- frozen RTL, ``make eco-bench-frozen``, third expected miss
  (``runs/021-flush-order-cost/two_flush_frozen.txt``)
- patched RTL, ``make eco-bench``, a listed miss
  (``runs/021-flush-order-cost/two_flush_patched.txt``)

So the bench does not judge that sequence. One image a pending flush in the
model would judge it; that change was not made.
