Release 1.4
===========

Release 1.4 is commit 012f840. It adds the low-power derivative
``corinna_zc-lp`` on the 1.0 outline: its RTL patch and bench
(``024-lp-power-baseline.rst``, ``026-lp-overflow-read-cases.rst``), its
clock tree (``025-lp-register-file-clocks.rst``), its layout and sign-off
(``028-lp-signoff.rst``) and the owner-hit window's power
(``027-owner-hit-window-power.rst``). The frozen RTL, the locked bench and
the six released and ECO configurations are those of release 1.3.1.

Clean clones
------------

Commit 012f840 was cloned with an empty build folder, and ``make GRADE=lp
signoff SIGNOFF_FLAGS=--release`` built the derivative's sources,
synthesis and layout and signed it off (27 minutes, beside other work on
the machine). ``tb/pending`` was empty, and the record check held the
derivative's figures to ``signoff.csv``::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS corinna_zc-lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The six other configurations were signed off from a clean clone of
9be7b39, one whole run at a time. The commits from 9be7b39 to 012f840
change only the derivative's RTL patch, bench patch and bad cases, the
steps of CI, records and documents, so no input of those six changed.
``make signoff SIGNOFF_FLAGS=--release`` ran with ``ECO=none`` for the
released ones and ``OUTLINE=compact`` or ``GRADE=fast`` for the others.
The machine was restarted during the run of the released fast grade, which
emptied the build folders. That run was started again on an empty build
folder of the same clone, and so was the fast ECO's after it. The released
compact run, whose figures had been lost with its build, was made again in
a second clone of 9be7b39, its layout built beside the fast grade's run and
its sign-off after it::

    SIGNOFF PASS corinna_zc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS corinna_zc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS corinna_zc-compact-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS corinna_zc-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS corinna_zc-fast-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS corinna_zc-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

``make signoff`` now runs every own check after the sign-off run and fails
if any of them fails.

=========================  ==================  ==================  ==================
check                      ``corinna_zc-lp``   ``corinna_zc-eco``  ``corinna_zc``
=========================  ==================  ==================  ==================
views comparison           19 of 20            20 of 20            20 of 20
final netlist equivalence  equivalent          equivalent          equivalent
scan shift                 16 chains, 781      16 chains, 777      16 chains, 777
                           shifts              shifts              shifts
four-state reset           pass                pass                pass
idle / full load           4.4%, at most 4.4%  3.8%, at most 3.9%  3.8%, at most 3.9%
census, final netlist      SLVT 2.3%, 43,502   SLVT 1.3%, 42,598   SLVT 1.3%, 42,590
=========================  ==================  ==================  ==================

=========================  ====================  ==================  ====================  ==================
check                      compact ECO           compact             fast ECO              fast grade
=========================  ====================  ==================  ====================  ==================
views comparison           20 of 20              20 of 20            20 of 20              20 of 20
final netlist equivalence  equivalent            equivalent          equivalent            equivalent
scan shift                 16 chains, 780        16 chains, 780      16 chains, 781        16 chains, 781
                           shifts                shifts              shifts                shifts
four-state reset           pass                  pass                pass                  pass
idle / full load           3.9%, at most 4.0%    3.9%, at most 4.0%  4.3%, at most 4.6%    4.3%, at most 4.6%
census, final netlist      SLVT 2.0%, 43,170     SLVT 2.0%, 43,170   SLVT 8.9%, 42,521     SLVT 8.9%, 42,521
=========================  ====================  ==================  ====================  ==================

The ECO runs gave goals 9 of 9 on the compact and fast configurations and
6 of 6 on the 1.0 outline, and every record check held 24 of 24 figures.
Setup at SS and the worst hold were +26.2 and +4.8 ps on the 1.0 outline
(ECO and released), +11.2 and +5.7 ps on the compact outline (both), +37.0
and +5.7 ps on the fast ECO and +39.2 and +5.7 ps on the released fast
grade. A whole run took 24 to 37 minutes. The released compact one took 13
minutes of layout and 18 of sign-off and own checks.

The derivative's one miss is the views item of ``028-lp-signoff.rst``,
unchanged::

    blend_ready hold: model 58.5 ps against flat 61.9 ps, -3.5, tolerance -3.3 .. +3.3

On the derivative's build the clone also ran:

- ``make GRADE=lp check-floorplan``: 42 passed, 0 failed, with 416 spare
  cells in 32 islands on the 20 um grid.
- ``make GRADE=lp views-same-slot`` against the released 1.0 LEF of the
  other clone: 7 passed, 0 failed (name, size, class, pins and supply pins).
- ``make GRADE=lp macro-clocks`` against the released 1.0 tree stage of the
  other clone: 32 passed, 0 failed. Every lead at the tree stage equals
  the table of ``025-lp-register-file-clocks.rst``. The smallest margins
  over the 1.0 leads are +25.1 ps at SS (lane 3 record ``wclk``) and
  +13.8 ps at FF (lane 3 overflow ``wclk``).
- ``make GRADE=lp power-groups``, ``make GRADE=lp paths
  PATHS_STAGE=signoff`` and ``make GRADE=lp views-hold-margins``, whose
  figures equal those of ``028-lp-signoff.rst`` and the integration notes.

Hashes
------

First 12 hex digits of SHA-256:

==================  ================  ================  ================  ================
configuration       released DEF      released netlist  ECO DEF           ECO netlist
==================  ================  ================  ================  ================
1.0 outline         ``f875210bd0f4``  ``bd601b3ba5ad``  ``3e95a7d2c5d9``  ``efe6fcf26c17``
compact outline     ``e773cd3a764a``  ``67c533f473b2``  ``53e2999610bd``  ``fddb2bf03509``
fast grade          ``72c9898877b5``  ``2c8a1d6a694a``  ``41a6eeb49d7e``  ``b422e7f11214``
==================  ================  ================  ================  ================

The released and ECO databases hash as at release 1.3.1
(``023-release-1.3.1.rst``). The derivative's final DEF and netlist,
``5578f8c8dfd8`` and ``348dd85408f8``, equal those of the main build that
``028-lp-signoff.rst`` signed off, and its synthesized netlist
(``64b0b17e47ab``) did not change when the clock gates' assertion was
added to its RTL.

Records
-------

``make GRADE=lp release-records RELEASE=1.4`` wrote the bench table, the
report excerpts and the census of the derivative's run into
``release-1.4-lp/``. The six other configurations keep the records of
``release-1.3.1*/``, which these runs repeat.
