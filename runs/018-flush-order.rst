The flush_order ECO
===================

Release 1.2 let a later packet's fill or write-back start while a flush
marker waited in the result FIFO for ``blend_ready`` (R25 in the design
review). This record follows the ECO ``flush_order`` from the failing bench
run on the frozen RTL to the layouts of the three configurations. The rule
and its cases are derived in the specification, section Flush order ECO.

Failing run on the frozen RTL
-----------------------------

The bench patch adds the order check to every run and six directed cases.
``make eco-bench-frozen`` runs the patched bench on the frozen RTL, where
both cases of the fault fail (``runs/018-flush-order/frozen_bench.txt``, as
the target writes it)::

  test=flush_held_then_miss seed=13
  BENCH FAIL core cycle 174 fabric cycle 139: read for a packet after a flush, before blending took its marker (flush 3, tile 00463290)

  test=flush_held_then_clears seed=14
  BENCH FAIL core cycle 320 fabric cycle 256: write-back for a packet after a flush, before blending took its marker (flush 3, tile 00f2a7e0)

The other four cases fail there too, and so do the standard runs
``test=command`` (seed 6) and ``test=random`` (seed 11), and 4 of 12 further
random seeds. The bench as released still passes on the frozen RTL. On the
patched RTL ``make eco-bench`` passes all 18 runs (the 12 standard runs and
the 6 cases alone) at 1 ns, and by hand at 0.909 ns and with two crossing
buffer beats.

Sign-off's function group on the patched RTL, with the patched bench, gave
16 of 16 bench items, 100% of lines (803) and branches (356), and 27 of 30
mutants caught (18 of 20 in control logic). The one mutant drawn in the new
logic (``marker_wait`` stuck at 1) was caught, and the five survivors are
those of the release. Of eight mutants written by hand into the new logic,
seven are caught. The one left removes the bit's reset, which cannot show at
the ports: ``results_reserved`` is high in reset and falls in the first cycle
after it, so the bit clears before any packet reaches S1.

The messages model now has the result FIFO's markers, their offer and their
transfer. With the rule it passes (7,320,720 states, 157 s on 4 threads).
``make model-flush-order-bad`` runs it without the rule, and it fails at the
request check on a flush followed by a quad to an uncached tile, and with
that check taken out at the marker's offer.

Where to cut
------------

Neither credit has a net of its own in the released netlists. A random
simulation of each final netlist, with the registers set at random and the
RTL's credit computed from the same registers, found the write-back credit
as the output of one AND3 and the fill credit as three terms that meet only
in one AND4, whose fourth input is the head's packet kind. Gating any one of
the three terms gives exactly the gated credit, because each has that AND4
as its only load. The term and the AND3 input with the most setup slack in
the released sign-off run were cut. The cuts were then proved by sign-off's
equivalence with the patched synthesis and RTL.

==================  =========================  =========================  =========================
configuration       fill credit cut            write-back credit cut      marker wait bit
==================  =========================  =========================  =========================
1.0 outline         ``_36539_`` C, 133.3 ps    ``_41397_`` A, 291.7 ps    new ``DFFHQNx1``
compact outline     ``_36539_`` A, 177.3 ps    ``_41397_`` C, 320.2 ps    ``spare_x6y2_flop_0``
fast grade          ``_41204_`` B, 148.7 ps    ``_41274_`` A, 197.2 ps    ``spare_x6y2_flop_0``
==================  =========================  =========================  =========================

The slack is that of the released sign-off run at SS on the pin cut.
Island x6y2 lies at (128.6, 50.0) um on both spare layouts, and its flops
are clocked by the tag unit's gated clock there. On the compact layout
island x6y1's flops are on the fill and evict unit's clock and x6y3's on the
result stage's, so x6y2 is the island that both layouts share.

Cells and nets
--------------

- Compact outline and fast grade: the flop, both NOR2, the AOI22, both NAND2
  and both inverters of island x6y2, 8 of its 13 cells. The spare flop stays
  on its chain, whose next scan input its QN already drove. No cell is added,
  removed or moved.
- 1.0 outline: eight new cells (``flush_order_*``), each on the nearest sites
  that held only fill or decap, within 0.6 um of its target. They took the
  place of 9 decap and 3 fill cells, and 41 new fill cells close the gaps.
  The flop joins the clock leaf of ``u_tag.start_fill``.
- Each configuration changes the pins of 14 nets: the new nets (seven on
  the spare layouts and eight on the 1.0 outline, whose flop output is
  new), the two cut terms, ``marker_issue``, the result stage's gate enable
  and the core reset buffer, and on the spare layouts the flop's chain net
  and the island's tie net, on the 1.0 outline the clock leaf.
- The 14 nets are routed on M2 to M5 with every other net held. The router
  drew 126 um (1.0), 166 um (compact) and 173 um (fast) of wire, with vias
  V1 to V4, so the masks that change are M1 (via landings), V1 to V4 and M2
  to M5. Sign-off's frozen check found M6 to M9 and V5 to V8 unchanged on
  the compact and fast layouts, and M8, M9 and V8 on the 1.0 layout.

Slack at the gated consumers
----------------------------

Setup slack at SS in ps on the cut pin's cell output, the worst path through
it. The estimate is from placement before routing, with the same method on
the released and the patched netlist, and the routed figure is from the
parasitics of sign-off's extraction.

=================================  ===========  ===========  ===========  ===========
output                             estimate,    estimate,    sign-off,    sign-off,
                                   released     patched      released     ECO
=================================  ===========  ===========  ===========  ===========
1.0, fill ``_36539_/Y``            64.0         51.8         105.4        92.5
1.0, write-back ``_41397_/Y``      202.6        202.6        242.1        241.4
compact, fill ``_36539_/Y``        118.9        92.2         131.6        107.8
compact, write-back ``_41397_/Y``  251.1        240.4        274.3        265.7
fast, fill ``_41204_/Y``           81.0         32.0         102.7        53.7
fast, write-back ``_41274_/Y``     118.9        78.9         134.8        97.3
=================================  ===========  ===========  ===========  ===========

The estimate put 12, 27 and 49 ps on the fill paths of the 1.0, compact and
fast layouts, and routing gave 13, 24 and 49 ps. The bit's own next state
has 340 to 390 ps to spare. Setup, hold and drop of the whole block before and
after, per rail, are in ``019-release-1.3.rst``, section Figures.

DRC over the changed metal
--------------------------

``make eco-drc-windows`` listed the deck's windows that hold a new or
changed shape of each ECO DEF against its start, and ran seeded DRC runs of
sign-off on the main build until passing runs had drawn every one of them.
The DEFs hash as those of the release runs, which the check compares.

==================  =====================  ==============  ===================
configuration       windows with changes   seeds run       every window drawn
==================  =====================  ==============  ===================
1.0 outline         10 of 150              1 to 4          yes, all runs pass
compact outline     8 of 126               1 to 6          yes, all runs pass
fast grade          9 of 150               1 to 6          yes, all runs pass
==================  =====================  ==============  ===================

The lists and the seeds that drew each window are in
``runs/018-flush-order/drc_windows_*.txt`` and ``drc_check_*.txt``. The
check's bad case (``make eco-drc-windows-bad``) lists a window that none of
its runs drew and fails on it.
