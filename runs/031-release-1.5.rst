Release 1.5
===========

Release 1.5 is commit 4253617. It adds the ECO ``slot_writeback`` to the
three ECO configurations and to the low-power derivative's RTL
(``030-slot-writeback.rst``). The frozen RTL, the locked bench and the three
released configurations are those of release 1.4.

Clean clone
-----------

Commit 4253617 was cloned with an empty build folder. The synthesis of each
netlist and then the seven layouts were built first, the four that the
release signs off side by side, and the four configurations were then
signed off with ``--release``, one whole run at a time:
``make OUTLINE=compact signoff SIGNOFF_FLAGS=--release`` with every own
check after it, and ``signoff run signoff/NAME.toml --release`` for the
fast ECO, the derivative and the 1.0 ECO. ``tb/pending`` was empty, and
each record check held the run's figures to ``signoff.csv``::

    SIGNOFF PASS corinna_zc-compact-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS corinna_zc-fast-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS corinna_zc-lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS corinna_zc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The runs took 26, 20, 21 and 21 minutes, the first two beside CI and the
compact ECO's own checks. The synthesis took 2 minutes and the seven
layouts, built side by side, 4 minutes more. Setup at SS and the worst hold
were +26.2 and +4.8 ps on the 1.0 ECO, +11.1 and +5.7 ps on the compact
ECO, +38.5 and +5.7 ps on the fast ECO and +28.1 and +12.7 ps on the
derivative, and the goals held 6 of 6, 9 of 9, 9 of 9 and 6 of 6.

A first attempt in another clone was stopped before any run ended, since
that clone could not see the locked files, and the sign-off folder that it
left in the build folder was removed before these runs. The clone's final
DEFs and netlists hash as those of the main build, on
which ``030-slot-writeback.rst`` ran the whole sign-off of each
configuration with ``--record`` and every own check. The compact ECO's own
checks ran again in the clone.

Own checks
----------

=========================  ====================  ====================  ====================  ====================
check                      ``corinna_zc-eco``    compact ECO           fast ECO              ``corinna_zc-lp``
=========================  ====================  ====================  ====================  ====================
views comparison           20 of 20              20 of 20              20 of 20              20 of 20
final netlist equivalence  equivalent            equivalent            equivalent            equivalent
scan shift                 16 chains, 777        16 chains, 780        16 chains, 781        16 chains, 781
                           shifts                shifts                shifts                shifts
four-state reset           pass                  pass                  pass                  pass
idle / full load           3.8%, at most 3.9%    3.9%, at most 4.0%    4.3%, at most 4.6%    5.1%, at most 5.1%
census, final netlist      SLVT 1.3%, 42,611     SLVT 2.0%, 43,170     SLVT 8.9%, 42,536     SLVT 1.4%, 42,925
=========================  ====================  ====================  ====================  ====================

On the derivative's build the main checkout also ran:

- ``make GRADE=lp check-floorplan``: 42 passed, 0 failed, with 416 spare
  cells in 32 islands.
- ``make GRADE=lp views-same-slot``: 7 passed, 0 failed against the
  released 1.0 LEF.
- ``make GRADE=lp macro-clocks``: 32 passed, 0 failed. The smallest
  margins over the 1.0 leads are +21.8 ps at SS (lane 1 record ``wclk``)
  and +13.2 ps at FF (lane 1 overflow ``wclk``).
- ``make GRADE=lp views-hold-margins``, whose margins stand in the
  integration notes.
- ``make BENCH_DIR=... lp-bench-four-state``: all 22 runs pass in the
  four-state simulator.

Hashes
------

First 12 hex digits of SHA-256:

==================  ================  ================  ================  ================
configuration       released DEF      released netlist  ECO DEF           ECO netlist
==================  ================  ================  ================  ================
1.0 outline         ``f875210bd0f4``  ``bd601b3ba5ad``  ``6affb236a5c6``  ``6f5744fe2c8f``
compact outline     ``e773cd3a764a``  ``67c533f473b2``  ``d917ccd619f2``  ``5bd5c3b0687e``
fast grade          ``72c9898877b5``  ``2c8a1d6a694a``  ``7e7781c396aa``  ``943126fa2989``
==================  ================  ================  ================  ================

The released databases hash as at release 1.4 (``029-release-1.4.rst``).
The derivative's final DEF and netlist are ``b46d864cbed3`` and
``93a2c2a8b635``.

Records
-------

``make release-records RELEASE=1.5`` in the clone wrote the bench table,
the report excerpts and the census of each run into ``release-1.5-eco/``,
``release-1.5-compact-eco/``, ``release-1.5-fast-eco/`` and
``release-1.5-lp/``.

CI
--

``.ci/run`` from a clean clone of e7ae4d5 with an empty ``HOME`` passed
("ci: 19 passed, 0 failed") in 1,199 s, beside the release runs. Its
``make lp-cases-bad`` rewrote the derivative's wrong-rule record, since one
case now fails later in its run, and that record was committed as 27d3a4b.
The later commits change documents and records only.
