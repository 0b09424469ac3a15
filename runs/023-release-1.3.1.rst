Release 1.3.1
=============

Release 1.3.1 is commit dc68338. It puts the 1.0 outline's ECO flop on scan
chain 8 (``020-eco-scan-stitch.rst``), adds the cost run and the two-flush
check to the ECO's bench patch (``021-flush-order-cost.rst``), and traces the
fast grade's 2.2 ps (``022-fast-eco-port-path.rst``). The frozen RTL, the
locked bench and the released configurations are those of release 1.3.

Clean clones
------------

Commit dc68338 was cloned three times, one clone a configuration, each with
an empty build folder. In each, ``make signoff SIGNOFF_FLAGS=--release``
(with ``OUTLINE=compact`` or ``GRADE=fast``) built the released layout and
the ECO and signed off the ECO configuration, and ``make ECO=none signoff
SIGNOFF_FLAGS=--release`` then signed off the released configuration on the
layout already built. Two runs went side by side at most, on 15 cores and 47
GB. Each run's record check held its 24 figures to ``signoff.csv``, and
``tb/pending`` was empty::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS corinna_zc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS corinna_zc-compact-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS corinna_zc-fast-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    SIGNOFF PASS corinna_zc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS corinna_zc-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS corinna_zc-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After each run the own checks passed: the views' comparison (20 of 20), the
final netlist's equivalence with its RTL (the patched RTL for the ECOs),
the scan shift through 16 chains (777, 780 and 781 shifts, with the full
scan rule), the four-state reset check, idle power (3.8%, 3.9% and 4.3%, at
most 3.9%, 4.0% and 4.6% with the unknown nets bounded) and the census.

The runs went in two chains, side by side: ``corinna_zc-eco`` (33
minutes), ``corinna_zc`` (26) and ``corinna_zc-compact`` (14) in one, and
``corinna_zc-compact-eco`` (33), ``corinna_zc-fast-eco`` (30) and
``corinna_zc-fast`` (13) in the other. The ECO runs include synthesis and
both layouts, and the released runs reuse the layout. With two runs sharing
the machine each took about half again as long as alone (release 1.3: 20
to 23 minutes for an ECO run).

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

The released DEFs and netlists are those of release 1.2, and the compact
and fast ECO databases those of release 1.3 (``019-release-1.3.rst``). The
1.0 ECO's are new, and equal the main build's on which its DRC windows were
run. The compact and fast ECO views equal release 1.3's but for the new
chain file and the GDS files' time stamps.

Figures
-------

The 1.0 ECO's timing is as at release 1.3: setup +26.2 ps at SS, hold +4.8
ps at FF in scan shift (``scan_en``), +13.8 ps functional; 90.6 mW at TT,
VDD 1.27% and VSS 1.66%. The compact and fast ECO figures are those of
release 1.3. On the patched bench the function group gave 16 of 16 bench
items, 100% of lines and branches, and 27 of 30 mutants (18 of 20 in control
logic) on each ECO configuration, with the release's five survivors.

``make release-records RELEASE=1.3.1`` wrote the bench table, the report
excerpts and the census of each run into ``release-1.3.1-eco/``,
``release-1.3.1-compact-eco/``, ``release-1.3.1-fast-eco/``,
``release-1.3.1/``, ``release-1.3.1-compact/`` and ``release-1.3.1-fast/``.
