Overflow read cases of the low-power derivative
===============================================

``corinna_zc-lp`` reads the overflow file of a lane only for quads whose
``issue_overflow_read`` bit is set (specification, section Low-power
derivative, subsection Overflow reads). This record covers the directed
cases for the hazards of that bit and the wrong rules that each case must
catch. All runs were made on commit ``ea472f7`` with the derivative's
integration as uncommitted changes (``lp/rtl.patch`` over the
``flush_order`` patches), at a core period of 1 ns.

Cases
-----

The bench patch ``lp/bench.patch`` adds one case for each row of the hazard
table, under the row's name. Each runs alone as ``+case=NAME`` with a seed of
its own (``make lp-cases``, seeds 21 to 36) and all of them run at the end of
``test=expand``. Before Q every case reads an owner's block at Q's quad
position twice and then issues one filler, so that a skipped read leaves
another tile's word on the macro outputs. Fillers are hits of a tile without
a block that cannot expand a pixel, and set the distance from P to Q.

The timing was checked once in a scratch copy of the RTL with a monitor on
the tag unit's issue register, which is not kept. P and Q issued at the
distances that each case names, ``take_distance_3`` and the distance-3
rounds of ``retake_after_return`` set the bit by the S4 term alone, and
``two_takers`` set it by ownership one edge after P1 took the block. In
``return_edge`` the block returned at the edge after the merge's E4 and Q
issued with the bit clear from a gap of 4 cycles on. In ``writeback_read``
the replay read all 16 overflow words again after the fabric reset.

``clear_of_owner`` as first written failed on no wrong rule except
``no_writeback_read``, which fails it at a flush before the clear. Every
record is compressed after the clear, so a read that is skipped or made for
nothing is never used there. A fourth round was added, in which the tile
expands a pixel after the clear and takes its old block again, so that Q
reads the tile's old words at the pixels that the clear compressed. The
specification's row now states that case.

Results on the derivative's RTL
-------------------------------

No case failed on the correct RTL, so there is no listed miss.

=============================  ===========================================================
target                         result
=============================  ===========================================================
``make lp-cases``              16 of 16 cases pass
``make lp-bench``              18 of 18 runs pass, ``hit_latency_cycles`` 5,
                               ``hit_quads_per_kcycle`` 1000, ``eight_tile`` and
                               ``owner_hits`` 1000, ``persample`` 24
``make lp-bench-four-state``   18 of 18 runs pass, ``test=expand`` with all 16 cases
``make lp-bench-depths``       12 of 12 runs pass at each depth of 2 to 5, latency 5 and
                               1000 quads at each
``make lp-bench-reopen``       core and fabric, 80 of 80 points each
``make lp-bench-bad``          ``test=expand`` stops at ``overflow_word_read`` as listed
``make eco-bench``             18 of 18 runs pass, ``flush_quad_flush_held`` fails as
                               listed, as before
=============================  ===========================================================

The 16 cases lengthen ``test=expand`` from 1.9 s to 3.1 s, and the 12 runs
of sign-off's bench take 18.0 s of simulation together.

Wrong rules
-----------

Each wrong rule is a patch on a copy of the derivative's RTL in the bad-case
build (``tests/cases/lp_hazards_bad``, and ``tests/cases/lp_overflow_read_bad``
for ``ownership_only``):

========================  ===============================================================
wrong rule                change
========================  ===============================================================
``ownership_only``        the S4 term is left out, so the bit comes from ``slot_owned``
``bit_late``              the lanes use the bit of the quad issued one edge earlier
``owned_late``            an owner's bit comes from ``slot_owned`` one edge late
``expandable_only``       only quads that can expand a pixel set the bit
``isolate_unread``        S3 takes a zero word when no read was made, bypass included
``read_marks_expanded``   a quad that reads marks its record word expanded
``no_writeback_read``     ``OP_READ_OVERFLOW`` no longer enables the read
``return_before_commit``  a block returns while a quad of its tile is in S4
========================  ===============================================================

``make lp-cases-bad`` runs every case on every rule with the lanes'
assertion (A) and with ``+no_assertions`` (B). Each run must fail with the
line that ``expected_misses.txt`` gives for it or pass where it lists
nothing, and every case must fail on some rule in B. It passed with 103
listed failures. A cell gives the runs that failed:

==========================  ==============  ========  ==========  ===============  ==============  ===================  =================  ====================
case                        ownership_only  bit_late  owned_late  expandable_only  isolate_unread  read_marks_expanded  no_writeback_read  return_before_commit
==========================  ==============  ========  ==========  ===============  ==============  ===================  =================  ====================
``take_distance_1``         \-              \-        \-          A                A, B            \-                   A, B               \-
``take_distance_2``         \-              \-        \-          A                A, B            \-                   A, B               \-
``take_distance_3``         A, B            A, B      \-          A                \-              \-                   A, B               \-
``take_distance_4``         \-              A, B      A, B        A                \-              \-                   A, B               \-
``take_other_quad``         \-              \-        \-          A                \-              A, B                 A, B               \-
``take_without_expansion``  \-              \-        \-          \-               \-              A, B                 A, B               \-
``two_takers``              \-              A, B      A, B        A                \-              \-                   A, B               \-
``owner_cannot_expand``     \-              A, B      \-          A, B             \-              \-                   A, B               \-
``return_under_quads``      \-              A, B      \-          A                \-              \-                   A, B               A, B
``return_edge``             \-              A         \-          A                \-              A, B                 \-                 \-
``retake_after_return``     A, B            A, B      A, B        A                A, B            \-                   A, B               \-
``writeback_read``          \-              A         \-          A                \-              A, B                 A, B               \-
``expanded_fill``           \-              A, B      \-          A                \-              A, B                 A, B               \-
``clear_of_owner``          \-              \-        \-          \-               \-              A, B                 A, B               \-
``core_reset``              A, B            A, B      \-          A                \-              A, B                 A, B               \-
``fabric_reset``            A, B            A, B      \-          A                \-              A, B                 A, B               \-
==========================  ==============  ========  ==========  ===============  ==============  ===================  =================  ====================

``runs/026-lp-overflow-read-cases/wrong_rules.txt`` holds the first failing
line of every failed run, as the target writes it. For example::

  rule ownership_only
    take_distance_3 design: [196000] %Error: test_lane.sv:275: Assertion failed in corinna_zc_tb.dut.g_lane[3].u_lane.overflow_word_read: 'assert' failed.
    take_distance_3 bench: BENCH FAIL core cycle 304 fabric cycle 243: write-back for a packet after a flush, before blending took its marker (flush 18, tile 002a1a26, quad 5 pixel 3 record 1a205d6673afd6f3)

  rule expandable_only
    owner_cannot_expand bench: BENCH FAIL core cycle 201 fabric cycle 161: result 00810000, expected 008100c0 (packet 16 accepted in cycle 195)

  rule no_writeback_read
    writeback_read bench: BENCH FAIL core cycle 143 fabric cycle 114: write-back of tile 00955f83 quad 10 pixel 2 is not canonical: 12ca74ff9f1bec1e 0000000000000000

The runs marked A alone fail at the assertion on a word that does not
change the result. A quad that covers an expanded pixel fully with one depth
cannot expand a pixel and merges it whatever depths c and d hold. Every
reading owner is built with such a quad, and the merges of ``return_edge``
and ``writeback_read`` are such quads. Most wrong words show first in a write-back,
which the flush order check compares with the values that each pixel held
before the ``FLUSH``. ``no_writeback_read`` fails every case that writes back
an owner, which is all but ``return_edge``. With a wrong list the target
fails: a line added for a case that passes, and a changed text for one that
fails, gave ``lp-cases-bad return_before_commit: not as listed:
take_distance_1.bench return_under_quads.bench``.

Sign-off function checks
------------------------

Each check ran alone on the derivative with its own output folder, after
``make lp-sources``. Sign-off reads ``build/layout_lp/pdn/power_sources.toml``
with its configuration, so ``make GRADE=lp floorplan`` was run first.

==========  =========================================================================
check       result
==========  =========================================================================
bench       16 of 16 items, ``bench_hit_latency_cycles`` 5, ``hit_quads_per_kcycle``
            1000, 88 s
coverage    100% of lines (814) and branches (358), 94 s
mutants     26 of 30 caught (86.7%), 18 of 20 in control logic (90%), 472 s
==========  =========================================================================

Two mutants were drawn near the new logic. The record read gate's output
held at 1 was caught by ``test=stencil``. The survivor ``clock_gate.sv:9``
inverts ``scan_en`` at the test pin of lane 0's root gate, on the net that
also feeds the wrapper gates and takes the name of the overflow read gate's
pin. It leaves the lane clock running in every cycle, and the lane's
registers then load the same idle values that the gated clock would have
held, so no port can show it. The survivor ``tag_unit.sv:722`` loads
``issue_block`` from S1 during clear writes, which use no block. The other
four survivors lie in the crossing FIFOs, the fill slice and the fill unit's
keep flag, outside the derivative's change. No bench change followed.

Since a derivative that stops clocks must not leave one running, the
derivative's RTL then gained an assertion in every clock gate,
``clock_stopped``, that no gate passes an edge while its enable and its test
enable are both low (``tb/README.rst``, Low-power derivative). ``make
lp-clock-gates-bad`` shows it stopping ``test=workload`` with every test
enable inverted. Sign-off's mutant check, in the release run of commit 012f840,
still lists ``clock_gate.sv:9`` as a survivor with the same 26 of 30 and
18 of 20, because its mutants run on a netlist without assertions. The
synthesized netlist did not change, and CI's run of ``make lp-cases-bad``
on 012f840 wrote the same ``wrong_rules.txt``. From commit 1c14f0a the
benches of the wrong rules are compiled without optimization and built four
at a time, and CI's run on that commit again wrote the same file.

Not checked
-----------

- The monitor that confirmed the cases' timing was a scratch change, so a
  later change of the pipeline could move a case off its edge unnoticed,
  except where a wrong rule then stops failing it.
- The cases were run alone at 1 ns only. In sign-off and at the other buffer
  depths they run inside ``test=expand``.
- No wrong rule fails ``clear_of_owner`` in its first three rounds, where
  the bit is clear and no word is used.
