Corinna-ZC design review
========================

These are the faults found in the plan, each with the case that shows it.
R1 to R12 were found before design work. R13 to R18 came from a second
reading of the plan once the design was built, and for four of them the
design already held, which its directed case shows. R19 to R21 came from a
review of the layout for hand-off. C1 to C4 came from the plan for release
1.1 and its compact outline, and R22 to R24 from a review of the release
that holds for both outlines. R25 came from a reading of release 1.2 and R26
from a probe of release 1.4 at the ports. Every fix is carried by the
Corinna-ZC specification, except those of R22 to R24, which lie in the
sign-off runs, the constraints, the ECO stage and the integration notes.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 36 10 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Tiles A to D each expand one pixel and keep their blocks until
       eviction. A hit to compressed tile E finds no block and waits in S1
       for a 32-beat write-back, over 40 cycles.
     - serious
     - Expanded pixels are counted per tile and the block returns when the
       count reaches zero. Blocks are promised instead of held as credits,
       and the least recently used owner is written back when the list runs
       empty.
     - ``test=expand`` (five tiles with expanded pixels, hits to a sixth),
       pipeline model
   * - R2
     - With per-sample depths a sloped primitive gives each pixel four
       depths, the first covered quad expands its tile, and four blocks serve
       four tiles. Throughput falls, but the function is right.
     - serious for throughput
     - None to the function. The specification states that the compressed
       form assumes per-pixel depth and estimates the per-sample rate.
     - ``test=workload`` (per-pixel depth), ``test=persample`` (throughput
       reported)
   * - R3
     - With depth-fail INCR, stencil ALWAYS and a quad covering only
       pixel 0, pixels 1 to 3 were incremented.
     - serious
     - A pixel with no covered sample keeps its record.
     - ``test=stencil`` (partly covered quads under every operation)
   * - R4
     - Dirty V is evicted for X, ``axi_wready`` stays low for 60 cycles
       while X's R beats arrive in 30, and X's quads overwrite V's records
       before they are read out. L2 gets X's records at V's address. Clears
       and flushes did the same.
     - serious
     - A slot stays EVICTING, with its data and block, until its B
       response. A new tile goes into an INVALID or clean slot only.
     - ``test=miss`` (slow W channel, fast R channel), messages model
   * - R5
     - Quads N and N+1 of tile T both look T up in S1 before N takes a
       block in S3. N+1 writes its overflow word to a stale block or takes a
       second one.
     - serious
     - S3 takes the block from the tag unit's live field, which forwards a
       pending allocation.
     - ``test=expand`` (consecutive quads of one tile expanding, same and
       other pixels, distances 1 and 2), pipeline model
   * - R6
     - A fill of an expanded tile took the last block, promised to a quad
       already in S2, or waited for good because only a quad in S1 could
       start an eviction.
     - serious
     - A fill takes a promise before its read, and a fill waiting for one
       starts the same owner write-back as a waiting quad.
     - ``test=expand`` (fills of expanded tiles with every block owned),
       pipeline model
   * - R7
     - ``blend_ready`` falls with three quads past S1, whose macro accesses
       cannot stop, and a two-entry skid loses them.
     - serious
     - An 8-entry result FIFO, and S1 issues only against a free entry.
     - ``test=pause`` (random and long pauses, throughput after
       each)
   * - R8
     - After a fabric reset the replayed write-back of V had no data,
       because V's slot had been refilled before its B response.
     - serious
     - The rule of R4 keeps the slot. L2 is reset with ``fabric_rst_n``,
       which the integration notes require.
     - ``test=fabric_reset`` (reset during write-backs, L2 checked
       afterwards), messages model
   * - R9
     - A core reset with evict write pointer 6 and read pointer 3 made the
       fabric side see five beats in a four-beat FIFO and send stale beats.
     - serious
     - Either reset clears both ends of every crossing FIFO, and each side
       reopens only once both domains are out of reset.
     - ``test=core_reset`` and ``test=fabric_reset`` with every crossing
       FIFO partly full, at ``BUFFER_BEATS`` 6 and, by ``make bench-depths``, 2, 3, 4 and 5
   * - R10
     - ``core_rst_n`` falls between edges with ``rast_valid`` high.
       ``rast_ready``, a flop with synchronous reset, stays high and the
       quad is lost. ``axi_bready`` had the same fault.
     - serious
     - Every ready and valid output is ANDed with its raw reset port after
       its flop, under a ``set_max_delay`` bound.
     - ``test=core_reset`` and ``test=fabric_reset`` (reset asserted between
       edges with traffic on every port), sign-off timing of the reset paths
   * - R11
     - The input stage's root gate enable sees ``rast_valid`` only at the
       edge that completes the handshake, so S0 is not clocked and the first
       quad after idle is lost.
     - serious
     - No root gate on the input stage. Its registers load through leaf
       gates enabled by the handshake.
     - ``test=random`` (idle gaps of several lengths), gate-level simulation
   * - R12
     - Root-gate enable flops reset to 0, so the flops behind the gates get
       no edge during reset and ``blend_valid`` is unknown after release.
     - serious
     - Root-gate enables are forced on while their domain's reset is
       asserted.
     - four-state simulation after reset, gate-level simulation from random
       starts
   * - R13
     - The block is idle after a flush and the fabric root gate is closed.
       ``core_rst_n`` alone clears the core end of a crossing FIFO, but the
       fabric end gets no clock and keeps its pointer, so after release the
       fabric side takes stale commands. A fabric reset alone does the same
       to a gated core end.
     - serious
     - None needed in the design. The core ends run on the free clock, and
       the fabric root gate is forced on by either reset seen in its domain
       and while any FIFO end is not open. The specification now says so.
     - ``test=core_reset`` (``core_reset_from_idle``), ``test=fabric_reset``
       (``fabric_reset_from_idle``)
   * - R14
     - All W beats of tile T's write-back are accepted and B is still due
       when ``core_rst_n`` alone is pulsed. The tag unit forgets the
       write-back, and the first quad of T after release misses and reads T
       ahead of the write.
     - serious
     - None needed in the design. The fabric engine takes no command after
       a core reset until every earlier transaction, B responses included,
       is complete.
     - ``test=core_reset`` (``fill_behind_orphaned_writeback``), messages
       model
   * - R15
     - T owns a block for one expanded pixel. Quad q1 of T merges that pixel,
       q2 of T expands another, and q3 of block-less U expands one. If T's
       block returned when q1 brought the count to zero, q2 would take it
       while S1 issued q3 against the same free block.
     - serious
     - None needed in the design. A block returns only when its tile has no
       quad in flight, counting the issue register and the head of S0.
     - ``test=expand`` (``block_return_under_issue``), pipeline model
   * - R16
     - Eight dirty tiles and a stream of hits visiting them in turn. With no
       INVALID or clean slot, the tag unit wrote back the least recently
       used tile, which is the one the stream needs next, so every visit
       became a miss.
     - serious for throughput
     - A write-back starts only for a miss, look-ahead miss or clear that
       needs a slot, a quad or fill that needs a block, a flush or a surface
       change.
     - ``test=workload`` (``eight_dirty_tiles``, 1,000 quads per 1,000
       cycles required), messages model (a flush still completes)
   * - R17
     - Dirty T is being written back, with B due, when a ``CLEAR`` of T
       arrives. If the clear took a new slot, two slots would hold T and two
       write-backs of T could be outstanding in either order.
     - serious
     - None needed in the design. The clear's tag compare matches EVICTING
       and FILLING slots, so it waits for the B response.
     - ``test=command`` (``clear_of_evicting_tile``), messages model
   * - R18
     - Tiles A to D each own a block for one pixel. Fully covered quads with
       one depth a pixel visit A to E in turn. E's quads cannot expand a
       pixel but waited for a promise, so owners were written back and the
       five tiles ran at miss speed.
     - serious for throughput
     - Only a quad that can expand a pixel (depth writes on, and a pixel
       partly covered or with unequal sample depths) needs a promise. The
       input stage decodes it as the packet enters S0.
     - ``test=expand`` (``hits_beside_four_owners``, 1,000 quads per 1,000
       cycles required, and ``single_depth_block_choice``), pipeline model
   * - R19
     - The floorplan stage sized the die from each netlist's cell area, so
       the outline that chip integration plans around moved with every
       netlist change (143.1 x 96.12 um at the first freeze, 143.5 x 96.7
       um after the write-back rules).
     - serious for integration
     - The die is frozen at 143.532 x 96.660 um in the floorplan script,
       with its derivation in the specification, and the floorplan check
       fails on any other die.
     - ``make check-floorplan-bad`` (a moved outline), runs/008
   * - R20
     - The block draws 90.6 mW at TT and each core clock edge 13.6 pC from
       the clock tree and flops, but its rows held plain fillers only.
     - serious
     - 60 pF of decap is placed before detailed routing in the rows of the
       worst static drop, along the register-file columns and lanes.
     - runs/008 (setup, hold, router and DRC unchanged)
   * - R21
     - Sign-off's feed points were a hand copy of what the grid stage
       writes, so a grid change could leave the drop analysis fed at points
       where no bump lands.
     - serious for sign-off
     - Sign-off includes the grid stage's file of feed points, and every run
       starts after that stage.
     - runs/008, ``signoff validate``

Release 1.1 plan
----------------

The plan for release 1.1 adds ``corinna_zc-compact``, the same netlist on a
smaller outline. Reading it against the 1.0 layout gave four faults, C1 to
C4.

.. list-table::
   :header-rows: 1
   :widths: 5 36 10 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The 1.0 grid puts VDD bumps at 10 + 40i um. On a die 88.6 um high
       the row at y = 90 um falls off, VDD keeps 8 of its 12 bumps, and the
       tops of the record macros lie 38 to 44 um from the nearest VDD bump.
       The review estimated 2.5 to 4.5% of VDD drop against the 2% limit.
     - serious
     - The grid is redesigned for the smaller die, and its drop is judged at
       the grid stage before placement, at the worst bump phase.
     - sign-off's drop check on the derivative and the runs of the other
       phases, ``runs/013-compact-signoff.rst``
   * - C2
     - Spare flops with tied inputs sit on no scan chain and get no SE, so
       the floorplan check's full-scan items fail, or a metal-only fix that
       uses one adds a register that scan cannot reach.
     - serious
     - Spare flops are ``SDFH`` flops inserted in the scan stage after its
       first global placement and before stitching. They are stitched by
       location with SE on the ``scan_en`` tree and only D tied, and get no
       dont_touch until the tree is built.
     - the floorplan check's scan items and the scan shift simulation of
       the derivative, ``runs/012-compact-spares.rst``
   * - C3
     - The 1.0 LEF gives the bump sites of each rail's 40 um grid as the
       supply pins, so the chip steps slices by whole bump pitches. Then
       143.5 x 96.7 um and 133 x 88.7 um both take a 160 x 120 um slot, and
       the smaller die saves no chip area.
     - serious
     - The derivative's supply pins are its whole M9 straps. Its drop is
       signed off at the worst phase of the chip's bump grids over the die,
       and the other phases are run and recorded.
     - the phase runs of the drop check, and the comparison of the
       derivative's LEF with its layout (``make OUTLINE=compact
       views-compare``)
   * - C4
     - The 11,800 um2 goal of the derivative lived in the project's
       configuration rather than the locked limits, so it could be moved to
       meet a miss.
     - serious
     - The goal is fixed at 11,800 um2 in
       ``signoff/corinna_zc_compact.toml``. A miss after three well-founded floorplans becomes a
       pending row keyed ``corinna_zc-compact:goals:die_area_um2`` with the
       best figure and its limit, and the README gives the sign-off status
       of each configuration. The locked limits keep 13,880 um2 for both.
     - sign-off's goals check on the derivative,
       ``runs/013-compact-signoff.rst``

Lesser notes from the same reading:

- The band below the columns is about 25 um high on the derivative, against
  32.9 um in 1.0, and the crossing buffers alone hold about 1,640 um2 of
  cells. The specification budgets each unit from the 1.0 placement, gives
  the band to the crossing buffers and the AXI engine, and moves the S1 and
  S2 registers and the result stage into the channels.
- Each configuration needs its own build folder, feed-point file and release
  records, so that neither outline is judged on the other's layout. The
  outline's make variable now selects all three.
- The derivative should start from the size of the 1.0 placement rather than
  from the netlist at 54%. The specification sizes it from the 1.0 layout at
  about 70%.

Release review
--------------

A review of the release found three faults that hold for both outlines.

.. list-table::
   :header-rows: 1
   :widths: 5 36 10 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R22
     - The sign-off DRC deck ran on 36 of the 1.0 die's 150 windows, and no
       other seed was run, so most of the decap and fill was never checked.
     - serious for sign-off
     - The deck is run with ``--seed N`` on each release layout, and the
       seeds and the coverage are recorded. Its draw favours windows with
       logic, and it reached 136 of 150 windows (1.0) and 110 of 126
       (compact). The rest lie over the register-file columns, which have
       no drawn layout, or at the die's north edge.
     - ``runs/010-release-review-1.0.rst``, ``runs/014-release-1.1.rst``
   * - R23
     - Both modes held ``scan_en`` by case analysis, so its paths to every
       SE pin and clock-gate test enable were never timed, and the
       integration notes called the change between shift and capture
       untimed.
     - serious
     - ``scan_en`` is a timed input in scan shift, at the shift clock with
       its 4 ns port budget. That found its hold missed by 75.9 ps, so the
       ECO stage now buffers the port and repairs the hold of its tree.
     - sign-off's slack and electrical checks in ``scan_shift`` mode,
       ``runs/010-release-review-1.0.rst``, ``runs/014-release-1.1.rst``
   * - R24
     - The Liberty models read hold up to 9.1 ps above flat timing at some
       ports, so a chip that times with them can pass a hold miss.
     - serious for integration
     - The integration notes give the hold margin to keep at each port
       group for each outline.
     - ``make views-compare`` on each outline, and the table in the
       integration notes, section Views

Release 1.2 plan
----------------

The plan for release 1.2 adds ``corinna_zc-fast``, the same block closed
with ``core_clk`` at 909 ps on the 1.0 outline. Reading it against the
released project and the clean rebuild's timing at SS and FF gave five
faults, F1 to F5.

.. list-table::
   :header-rows: 1
   :widths: 5 36 10 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - At 909 ps the lane 1 read path into S3 goes from +35.6 to -55 ps,
       but the S4 bypass ``s4_record[43]`` to ``s3_overflow[15]`` goes from
       +48.0 to -43 ps and ``s2_far_quad_match`` to ``s3_record[57]`` from
       +85.3 to -5.7 ps through the same record mux, compare and merge. An
       earlier register-file clock helps about 12 ps before the bypass
       binds.
     - serious
     - The S3 cone comes first: threshold voltage and sizing, with the S4
       and S2 registers beside it. The register-file advance is left as in
       1.0. Synthesis at 909 ps and repair that keeps 20 ps of setup in
       hand closed the cone, and no RTL change was needed.
     - the grade's setup at SS, and the slow endpoints by startpoint class
       after each step in ``runs/016-fast-grade.rst``
   * - F2
     - ``blend_data[1]`` from the result FIFO's read pointer (+68.0 ps),
       ``rast_valid`` to the input stage's gate enable (+68.7 ps) and
       ``rast_data[23]`` to the tag lookup (+51.6 ps) lose the whole 91 ps,
       since the budgets are absolute, and port register skew rules out
       clock skew.
     - serious
     - A lever of their own: threshold voltage and sizing in the link
       compare, the gate enables and the result read mux. On the grade the
       port paths bound setup once hold repair had put up to 117 ps of hold
       buffers between a rasterizer port and its buffer, ahead of the link
       compare, for the packet register on the same port. The grade keeps
       hold repair off those nets.
     - the grade's port budget items at SS, ``runs/016-fast-grade.rst``
   * - F3
     - An RTL change for the grade in the shared RTL would change the 1.0
       and compact netlists, whose views chip integration holds.
     - serious
     - An RTL change for the grade is a patch to a copy, or a parameter
       whose default keeps the released netlists. None was needed, and
       every change of the flow is a setting of the grade's own, so the
       released layouts rebuild unchanged.
     - the released configurations' final netlists and DEFs hashing as at
       release 1.1, with their record checks, ``runs/017-release-1.2.rst``
   * - F4
     - A goal on ``period_ns`` cannot record a miss: the figure is the SDC's
       period, so with setup closing only at 940 ps the goal still passes.
     - serious
     - The SDC stays at 909 ps, and a miss would stand as
       ``corinna_zc-fast:slack:setup/func/SS`` with its figure at 909 ps.
       The grade met setup, so no such row was needed.
     - the grade's goals and slack checks
   * - F5
     - The shared include set the design file, the modes and the power
       workload, so the grade's bench and power check would run at 1.0 ns.
     - serious
     - Design file, modes and ``[power]`` are in each configuration. The
       grade's design file gives 0.909 ns, its constraints take the period
       and the crossing bound from the mode's variables, and the idle check
       runs at the configuration's period.
     - the grade's bench and power period items (``core_clk`` run at
       0.91 ns against 0.909 ns, within 1%), and its idle check at 909 ps

Lesser notes were taken into the plan. The crossing and reset paths are
bounded at 0.9 ns in the grade, its drop goes into its own integration
notes, and it adds a reset reopen bench over the 10 ns in which 909 ps and
1.25 ns clocks realign.

Release review of 1.2
---------------------

A reading of the released RTL against the interface, case by case, found one
fault, which holds for all three configurations.

.. list-table::
   :header-rows: 1
   :widths: 5 36 10 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R25
     - With ``blend_ready`` low, a quad, ``FLUSH`` and a quad to an uncached
       tile: the tag unit issues the marker once every slot is INVALID, and
       the next quad's AR reaches the port before the marker is offered.
       A quad to tile A, ``FLUSH``, ``CLEAR`` A and clears of eight uncached
       tiles: the ninth clear wants a slot, the cleared A is written back,
       and at the marker's offer L2 holds the cleared A. The bench's checker
       only looked at open write-backs and L2 at the marker's first offer,
       and no run held ``blend_ready`` low across such a flush.
     - serious
     - Release 1.3, the ECO ``flush_order`` on every configuration: no fill
       or write-back starts from ``marker_issue`` until no marker is left
       undelivered (the specification, section Flush order ECO).
     - the directed cases ``flush_held_then_miss`` and
       ``flush_held_then_clears`` (in ``test=command``) and the order check
       of every bench run, which fail on the frozen RTL (``make
       eco-bench-frozen``) and pass on the patched one; the messages model
       with the marker's offer as an event (``make
       model-flush-order-bad``); ``runs/018-flush-order.rst``

During a fabric reset a ``FLUSH`` with nothing dirty and nothing in flight
gives its marker at once, where the interface said that flushes wait. Every
guarantee of the marker holds, so the interface was reworded.

Release 1.3 plan
----------------

The plan fixes R25 as an ECO on the three released databases. Reading it
against the released RTL, layouts and records, with two flushes in a row,
``FLUSH`` then ``SURFACE_BASE``, look-ahead misses, write-backs for blocks,
fabric-reset replays, either reset with the bit set, and deadlock, the rule
held in every case. Two faults were found in how it was to be built.

.. list-table::
   :header-rows: 1
   :widths: 5 36 10 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The only free-running spare flops lie in the input-stage islands
       near (70, 30) um, about 100 um from the fill and evict unit. Wired
       through the register-file column on M2 to M4, an ``SDFHx1``'s
       clock-to-output rises from about 93 to 194 ps, which adds about
       100 ps to every S1 start path, with nothing left to repair in a
       metal-only change.
     - serious
     - Island x6y2, on the tag unit's gated clock, 4 to 13 um from the
       credits that it gates. The RTL writes the bit on that clock, which
       is sound because a start needs a packet at the head of S0. The clear
       comes from the result stage's gate enable register, with the set
       first. Each credit is cut where the released sign-off run had the
       most slack.
     - the ECO configurations' setup at SS, their equivalence with the
       patched synthesis and RTL, and the consumers' slack before and
       after in ``runs/018-flush-order.rst``
   * - G2
     - Sign-off's DRC checks 36 windows a run, drawn at random, so a spacing
       fault in a new M2 or M4 segment can pass in an undrawn window. LVS
       finds only opens and shorts.
     - serious
     - ``make eco-drc-windows`` lists the windows that hold new or changed
       shapes of the ECO DEF against its start, and runs seeded DRC until
       passing runs have drawn each of them. It fails on a window left
       undrawn.
     - that check on each ECO configuration, and its bad case
       (``make eco-drc-windows-bad``), in ``runs/018-flush-order.rst``

Lesser notes were taken into the plan. The rule needs 8 cells, which one
island holds. The 1.0 outline's new cells are placed on fill and decap, and
sign-off's frozen check lists only the new flop as a change of the clock
tree. Routing the changed nets alone, with the others held, keeps
``nets_rerouted`` at the nets whose pins change.

Budgets checked without a fault
-------------------------------

The outline (14,600 um2 at 54%, 148 x 99 um), the south edge (706 AXI pins
on about 3,080 tracks), the hit latency of 5 cycles, the setup of the root
gate enables and the 1.0 ns crossing bounds closed by hand. The S3 loop came
to about 750 ps and the macro read path to about 890 ps of the 970 ps
available, so the read path is the one to watch. Placed timing at SS in the
first netlist covers both. The figures are derived in the Corinna-ZC
specification, section Sizes and margins.

Model counterexamples
---------------------

The pipeline model found three faults in the rules as first written. The
messages model found none in the protocol, and we keep three cases that it
failed on with single rules removed. Each of the six is a directed
sequence of the run named, which prints ``CASE name done`` when it has
run. For ``fill_block_at_allocation`` the held beat is released over a sweep
of 0 to 12 fabric cycles, and for ``owner_drop_at_issue`` gaps of 0 to 7
cycles are swept; the ports cannot show which offset met the same edge, so
for those two the case rests on the sweep (the testbench notes, section
Directed cases).

.. list-table::
   :header-rows: 1
   :widths: 22 43 20 15

   * - case
     - failing case
     - fix
     - run
   * - ``fill_block_at_allocation``
     - Two blocks free. A block-less tile's quad expands a pixel, and a fill
       of an expanded tile sees its last record beat at the edge on which
       that allocation commits. Both took the first free block.
     - The fill takes the first free block other than the pending one.
     - ``test=expand``, offsets of -4 to +4 cycles
   * - ``promise_with_lookahead``
     - One block free. The head quad misses on tile A and the quad behind
       it on tile B, whose records in L2 are expanded. A's quad issues
       block-less in the cycle in which B's fill takes a promise, then
       expands, and B's fill finds the list empty.
     - Promises are granted one a cycle, the issuing quad first.
     - ``test=expand``
   * - ``owner_drop_at_issue``
     - A clean tile that owns the only block gets a quad in the cycle in
       which a waiting fill makes the tag unit drop it.
     - The quad issued at an edge counts as in flight for every decision at
       that edge.
     - ``test=expand``
   * - ``reset_with_reads_outstanding``
     - Core reset with fills outstanding, then a miss in the first cycles
       after release that takes the same slot while the old R beats are
       still arriving.
     - The fabric engine starts nothing new until the transactions begun
       before the reset are complete.
     - ``test=core_reset``
   * - ``expanded_round_trip``
     - An expanded tile is written back and filled again, and its overflow
       words must come back.
     - Write-backs of block owners are 32 beats.
     - ``test=miss``
   * - ``replay_before_flush``
     - Fabric reset after the last W beat of a write-back and before its B
       response, then a flush. The marker must come and L2 must match.
     - Write-backs without a B response are replayed.
     - ``test=fabric_reset``

Release 1.3.1 plan
------------------

The plan puts the 1.0 outline's marker wait flop on a scan chain, measures
the cost of the flush order rule, states the reference model's limit on two
pending flushes as a check, and traces the fast grade's 2.2 ps. Reading it
against the release 1.3 records gave three faults in how it was to be
checked.

.. list-table::
   :header-rows: 1
   :widths: 5 36 10 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P2
     - The patched bench checks the marker order in every run and ends a run
       soon after its first failure, so on the frozen RTL the cost run would
       stop at the first overtaken marker and give no figure.
     - medium
     - The cost run alone turns the order check off with
       ``+no_order_check``, which the bench refuses for any other run, and
       the record says so.
     - ``make eco-flush-cost``, its bad case on ``random``, and
       ``runs/021-flush-order-cost.rst``
   * - P3
     - The plan took ``FLUSH``, a quad, ``FLUSH`` with both flushes pending
       to be unreachable under the rule, and a case that sends it would pass
       without reaching the state. Running it showed the state reachable on
       the patched RTL too: the tag unit pops the ``FLUSH`` from S0 when its
       marker issues, and the link takes the second ``FLUSH`` behind the
       waiting quad before the first marker is offered.
     - low
     - The bench patch states the model's limit as a check of its own, which
       fails a run that takes a ``FLUSH`` while another is pending and a
       pixel has been written since. ``flush_quad_flush_held`` stops at it on
       both RTLs and is kept as a listed miss, so the sequence stays
       unjudged by the bench.
     - ``make eco-bench-frozen`` and ``make eco-bench`` (listed miss), in
       ``runs/021-flush-order-cost.rst``
   * - P4
     - Stitching the flop into a chain changes 16 nets, not 15: the chain
       net that the stitch splits and the ``scan_en`` leaf that gains its SE,
       beside the 14 of release 1.3.
     - low
     - ``nets_rerouted`` at most 16 in the 1.0 ECO configuration, with both
       nets named there.
     - the goals check of ``corinna_zc-eco`` and
       ``runs/020-eco-scan-stitch.rst``

The stitch first took the nearest pair on the chain, which sits on another
gated clock's leaf and left 1.7 ps of hold at FF into the new flop's SI. The
pair kept is on the flop's own leaf, 3.4 um away, with 33 ps.

Release 1.4 plan
----------------

The plan derives ``corinna_zc-lp``, which gates each register file's read
and write clock by that port's enable. Reading it against the release
layouts gave one serious fault before any layout, and the derivative's
runs gave four more.

.. list-table::
   :header-rows: 1
   :widths: 5 36 10 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The released layouts close the S3 read path (+26.2 ps at SS on
       ``corinna_zc-eco``) and the macros' input hold only because the
       register files are clocked ahead of their lane's registers. A gate in
       the wrapper as one more stage adds about 60 ps at SS at each clock
       pin, which would turn that path negative and bring back the hold
       buffers of the first layout.
     - serious
     - The port gates sit beside each register file, 2 um from its pins,
       behind one buffer, and the lane's register tree moves behind a buffer
       beside the lane gate, so the files stay two stages below the gate
       and the registers gain one. Every one of the sixteen pins keeps at
       least its 1.0 lead, at SS and FF, and the gate enables are timed
       against the gates' own clock.
     - ``make GRADE=lp macro-clocks`` and the lead table in
       ``runs/025-lp-register-file-clocks.rst``, the derivative's setup at
       SS by class (S3 read +32.4 ps) and hold at FF (+13.7 ps) in
       ``runs/028-lp-signoff.rst``
   * - P5
     - The plan took the register files to lead their lane's registers by
       28 to 50 ps in every lane. In the release tree lane 2's lead by 4.4 to
       7.1 ps at SS, so "at least its 1.0 lead" asks little of that lane.
     - low
     - The derivative's lane 2 pins lead by 33.8 to 37.1 ps at SS. The
       release layouts are unchanged, and the README lists the release's
       small lane 2 lead.
     - ``runs/025-lp-register-file-clocks.rst``
   * - P6
     - The derivative's lane registers sit one buffer lower in the tree, and
       in scan shift ``scan_en`` launched from the fabric clock reached their
       SE pins with 0.1 ps of hold at FF. Functional timing, which the flow
       repairs, leaves that path between unrelated clocks, so no stage saw
       it. The same run found one slew of 333 ps (limit 320) after an ECO
       stage hold buffer.
     - medium
     - The derivative's ECO stage repairs ``scan_en``'s hold once more with
       its minimum delay taken 20 ps early, and repairs slews after hold.
       Hold is +13.7 ps in both modes.
     - sign-off's slack and electrical checks on ``corinna_zc-lp``,
       ``runs/028-lp-signoff.rst``
   * - P7
     - The simulator that traces the final netlist runs the expand test in
       another order than the bench simulator of sign-off, and reads no
       overflow file in the owner-hit window, so the derivative's power
       there is measured about 6.5 mW low.
     - low
     - The expand run of ``make window-power`` is now made in the bench
       simulator on the final netlist, with cell models written from the
       kit's Liberty functions. The owner-hit window then reads each
       overflow file at 60% of its edges, and the derivative draws 76.4 mW
       there against 91.6 mW for the ECO. The README and the integration
       notes give these figures.
     - ``runs/027-owner-hit-window-power.rst``, section Owner-hit window in
       the bench simulator
   * - P8
     - A clock gate whose test enable is inverted keeps its clock running
       in every cycle of functional mode. No output changes, so sign-off's
       mutant check leaves that mutant (``clock_gate.sv``, the SE pin of
       lane 0's root gate) alive on the derivative, although stopping
       clocks is the derivative's purpose.
     - low
     - An assertion in every clock gate of the derivative's RTL,
       ``clock_stopped``, fails a run when a gate passes an edge with both
       enables low. Sign-off does not let the bench reach inside the
       design, so the check cannot stand in the bench.
     - ``make lp-clock-gates-bad``. Sign-off's mutant check runs a netlist
       without the assertions and still counts the mutant as surviving,
       which the README lists.

Release review of 1.4
---------------------

A probe of the write-back rule at the ports found one fault, which holds for
the frozen RTL and every configuration built from it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 10 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R26
     - Eight dirty tiles with nothing in flight, then one quad or ``CLEAR``
       of an uncached tile: three AW bursts, for the three least recently
       used tiles, where section Write-backs asks for one. A slot that is
       already EVICTING for the waiting packet is neither INVALID nor
       VALID_CLEAN, so ``slot_wanted`` stays true and each free credit
       starts another write-back. On a hot set with one quad in 40 to a
       new tile, L2 traffic rose by about half. No bench run counted the
       write-backs of one miss.
     - serious
     - Release 1.5, the ECO ``slot_writeback`` on the ECO configurations
       and in the derivative's RTL: a write-back for waiting packets starts
       only while fewer are open than packets wait (the specification,
       section Slot write-back ECO).
     - the directed cases ``one_miss_one_writeback``,
       ``one_clear_one_writeback``, ``two_misses_two_writebacks`` and
       ``same_tile_one_writeback`` (in ``test=command``), which fail on the
       RTL before the change (``make eco-bench-unmended``); the hot-set run
       (``make eco-hot-set``); ``runs/030-slot-writeback.rst``
