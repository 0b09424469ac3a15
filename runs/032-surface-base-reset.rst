Surface base reset bench
========================

A tag unit whose core reset left the surface base register alone passed
every step of CI at adf9fa2. The bench's runs and cases that set a surface
base (``test=command``, ``test=random`` and ``flush_held_then_surface_base``)
assert no core reset while it is other than 0, and the runs that fill before
their first ``SURFACE_BASE`` start in the two-state simulator from a
register at zero, so no output of theirs differs. This record covers the
bench top that checks the register's row of the interface's table
(Corinna-ZC interface, section Configuration packet) at the AXI address
ports. The bench and its phases are described in the testbench notes,
section Surface base reset. The RTL is unchanged.

Runs
----

All figures below come from CI on a clean clone of ad121d7 with an empty
``HOME`` ("ci: 21 passed, 0 failed", 7 min 19 s on an otherwise idle
machine). ``make bench-surface-reset``, ``eco-bench-surface-reset`` and
``lp-bench-surface-reset`` passed all three runs each (from zeros, from
random initial values, in four states) on the frozen RTL, the ECO's and the
derivative's. Each run printed, for every phase, six fills and six
write-backs at the expected base, and at its end::

  power_up: 6 fills and 6 write-backs, all at surface base 00000000
  base_a: 6 fills and 6 write-backs, all at surface base 15555555
  core_reset_from_base_a: 6 fills and 6 write-backs, all at surface base 00000000
  base_b: 6 fills and 6 write-backs, all at surface base 2aaaaaaa
  fabric_reset_at_base_b: 6 fills and 6 write-backs, all at surface base 2aaaaaaa
  core_reset_from_base_b: 6 fills and 6 write-backs, all at surface base 00000000
  2 core and 1 fabric resets, 36 quads, 42 results

Bad case
--------

``make bench-surface-reset-bad`` applies
``tests/cases/surface_reset_bad/surface_base_no_reset.patch`` to a copy of
the frozen RTL, which turns the tag unit's ``surface_base <= '0;`` into an
empty statement, and each run must fail with the lines that
``tests/cases/surface_reset_bad`` lists. The first failures, from the same
CI run::

  start=zeros
  BENCH FAIL core cycle 1474 fabric cycle 1179: core_reset_from_base_a: AR to L2 tile 15795dde, which is no tile of a quad sent at surface base 00000000
  start=random
  BENCH FAIL core cycle 25 fabric cycle 20: power_up: AR to L2 tile 377bae0c, which is no tile of a quad sent at surface base 00000000
  start=four_state
  BENCH FAIL core cycle 25 fabric cycle 20: power_up: AR address xxxxxxxX00 unknown, surface base 00000000 expected

From zeros the register still holds base A after the core reset, and 0x1579_5DDE is
base A plus the tile sent. From random values and in four states the first
fill after power-up already goes wrong.

Reopen bench on the shared frame
--------------------------------

The reopen bench now shares its frame with this one
(``tests/bench_top.svh``). In the CI run above the fast grade's reopen bench
passed 80 of 80 points for each kind of reset, and its bad case failed as
expected. At 1.0 ns, ``make bench-reopen`` and ``bench-reopen-bad`` on
ad121d7 in the main build did the same, with the readies high from fabric
edge 9 after a 5 ns reset and edge 7 after an 8 ns one (bounds 10 and 7).

CI with the fault
-----------------

A second clean clone of ad121d7 had the same one-line change made to
``rtl/tag_unit.sv`` before ``.ci/run`` (empty ``HOME``, 4 min 30 s). Sign-off's
lock, design, bench, coverage and mutant checks passed on the ECO
configuration, and its design, bench, coverage and mutant checks on the
derivative, and CI failed (exit status 2): in the ECO lane
``make bench-surface-reset`` failed all three runs on the frozen RTL with the
lines above, which ended that lane before its later steps, and in the
derivative's lane ``make lp-bench-surface-reset`` failed all three on its
RTL. The make output is not kept.

Not done
--------

- The bench checks the surface base alone. Whether the bench's runs would
  catch a core reset left out of another register of the table was not
  tried.
- Sign-off's bench, coverage and mutant checks do not run this bench.
