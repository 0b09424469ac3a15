The 1.0 outline's marker wait flop on a scan chain
==================================================

At release 1.3 the ``flush_order`` ECO on the 1.0 outline added the marker
wait bit as a ``DFFHQNx1`` on no chain, the one flop of that layout without
scan. This record follows the change that makes it an ``SDFHx1_ASAP7_75t_R``
on chain 8. The RTL, the other seven ECO cells and the compact and fast
ECOs are unchanged.

The stitch
----------

``eco/flush_order/base.tcl`` now places an ``SDFHx1`` (1.35 um wide, against
1.08 um) on the nearest fill and decap sites, at (132.30, 53.73) um, and
adds three pin edits to the ECO's list. ``edit.tcl`` writes the ECO's own
chain file beside its DEF, with the flop after the chain flop whose QN now
drives its SI, and checks that connection in the database.

First try, nearest pair. ``u_fill_evict.fill_phase[10]`` and
``fill_phase[6]``, adjacent on chain 8 and both within 0.5 um of the site,
with the SE on ``net1556``. The whole sign-off passed, but hold into the
new flop's SI fell to +1.7 ps at FF (+28.8 ps at SS), below the
``scan_en`` margin that had been the layout's thinnest. The two fill flops
sit on ``clknet_leaf_0__08814_``, the fill unit's gated clock, and the new
flop on ``clknet_leaf_47__08813_``, the tag unit's, which arrives later at
FF. In the release the same pair held +25.9 ps on one leaf.

Kept, pair on the flop's own leaf. ``u_tag.slot_tile[3]`` and
``slot_tile[2]``, adjacent on chain 8, 3.4 um from the site, both on
``clknet_leaf_47__08813_``:

- ``_00228_`` (QN of ``slot_tile[3]``) drives the flop's SI,
- ``flush_order_wait_n`` (the flop's QN, already one of the 14 nets) drives
  ``slot_tile[2]/SI``,
- the flop's SE joins ``net1549``, the ``scan_en`` leaf of both neighbours.

Before and after
----------------

Before is the release 1.3 sign-off of ``corinna_zc-eco`` (clean clone of
9b2fc4e); after is the whole sign-off of the kept stitch on the main build,
``make signoff``, SIGNOFF PASS with 30 checks, goals 6 of 6 and record 24 of
24.

=================================  ===========================  ===========================
figure                             release 1.3                  scan stitch
=================================  ===========================  ===========================
flops on chains                    8,298 of 8,299               8,299 of 8,299
chain 8 length                     520                          521
chains 0 to 11 (``core_clk``)      520, chain 1 521             520, chains 1 and 8 521
chains 12 to 15 (fabric)           515, 514, 514, 514           unchanged
scan shift (``make check-scan``)   777 shifts, pass             777 shifts, pass
nets rerouted                      14                           16 (``_00228_``, ``net1549``)
setup, func, SS                    +26.2 ps                     +26.2 ps
setup, scan shift, SS              +485.2 ps                    +485.2 ps
hold, func, SS                     +31.4 ps                     +31.4 ps
hold, func, FF                     +13.8 ps                     +13.8 ps
hold, scan shift, SS               +31.4 ps                     +31.4 ps
hold, scan shift, FF               +4.8 ps (``scan_en``)        +4.8 ps (``scan_en``)
hold into the flop's SI, FF        \-                           +33.0 ps (+87.7 at SS)
hold into ``slot_tile[2]/SI``, FF  +30.9 ps                     +34.3 ps (+90.2 at SS)
hold into the flop's SE, FF        \-                           +152.3 ps
DEF, netlist (SHA-256, 12)         452398c47fdb, \-             3e95a7d2c5d9, efe6fcf26c17
=================================  ===========================  ===========================

The chain is 521 flops, which chain 1 already had, so the chains stay within
the floorplan check's balance (longest within 10% of the mean). The shift
count is set by the longest chain, so it stays at 777. The placement
estimate of the consumers' setup moved by 0.3 ps at most
(``slack_estimate.txt``). Power (90.588 mW), drop and the census are as at
release 1.3 within the last digit.

Checks
------

- ``[frozen]`` of ``signoff/corinna_zc_eco.toml`` keeps ports, pins, pin
  order, outline, placement, the clock tree and M8, M9 and V8, with the new
  flop under ``except``; ``nets_rerouted`` is held to 16, the 14 of release
  1.3 and the two above.
- ``make check-scan`` now also fails on any flop or latch that is on no
  chain. Its bad case, ``make check-scan-unchained``, adds one
  ``DFFHQNx1`` to the final netlist and fails with "fault_flop_0
  (DFFHQNx1_ASAP7_75t_R) is on no chain". On the release 1.3 ECO netlist the
  rule would have named ``flush_order_wait_reg``.
- The views hold the chain file as ``corinna_zc_scan_chains.txt``, the file
  that the scan shift check reads against the final netlist.
- Sign-off's equivalence and RTL checks and the project's own proof of the
  final netlist pass with ``scan_en`` at 0, as before.

DRC windows
-----------

``make eco-drc-windows`` on the new DEF (3e95a7d2c5d9) listed the same 10
windows of 150 as at release 1.3, with more shapes in (13, 4), (13, 5) and (14, 5),
where the scan nets were routed again. Seeds 1 to 4 drew every one of them
and all four runs passed (``runs/018-flush-order/drc_windows_corinna_zc-eco.txt``
and ``drc_check_corinna_zc-eco.txt``, rewritten by this run).
