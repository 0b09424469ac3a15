First synthesis of the whole top
================================

The whole top elaborated with every unit in place (input stage, tag unit, four
test lanes, result stage, fill and evict unit, fabric bridge with its four
crossing FIFOs and the AXI master), so no module was left out. We synthesized
it flat with the restricted cell list, the slow-corner Liberty and the
functional constraints, with registers kept under their RTL names and
polarity. Every flop maps to DFFHQN, so layout can swap it for the SDFH of the
same drive and threshold voltage.

Timing figures below come from the synthesis estimate of the layout at SS
(wires, clock tree and port buffers). The register files have a typical view
only, so every figure on their paths is an estimate. The log excerpt of these
runs is kept with the tool files.

Cell list
---------

The cell list script read 88 Liberty files (SS, TT and FF of every flavour)
with 835 distinct cells. It excludes 330 of them:

- 140 with a drive of x0.33 or weaker
- 236 complex gates with a series stack of three or more in either network
  (all AO, OA, AOI and OAI gates beyond the 21 and 22 forms, the A2O1A1 and
  O2A1O1 families and the full adder)
- 42 SLVT flops, latches and clock gates

A cell may count under two reasons. The excerpt in ``tests/cases`` gives the
excluded set that was worked out by hand.

Port budgets in synthesis
-------------------------

The first run at a depth of 6 missed 1.0 ns by 64 ps, and its latest paths
ran from the result FIFO's read pointer to ``blend_data``. The path itself is
short (about 240 ps from the clock edge). Synthesis counted the 450 ps output
budget from the clock port, so every output also lost the estimated clock
tree (152 ps). Sign-off counts port budgets from the mean clock arrival at
the registers, which takes the tree out again.

The synthesis script now gives the clocks no latency, so ports and registers
see the same edge, as they will after the tree. The netlist then meets the
estimate.

===========================  ========  ==========  ============
clock at the ports           cells     area (um2)  slack (ps)
===========================  ========  ==========  ============
tree counted (first run)     35,023    6,554.8     -64
no latency (now)             34,834    6,525.6     +5
===========================  ========  ==========  ============

Buffer depth and size
---------------------

We synthesized every accepted ``BUFFER_BEATS`` with the final settings. The
area includes the eight register files at their Liberty area (2,018 um2).

=============  ========  =========  ==========  ============
BUFFER_BEATS   cells     registers  area (um2)  slack (ps)
=============  ========  =========  ==========  ============
2              28,913    6,189      5,573.0     +2
3              30,784    6,725      5,836.6     +2
4              31,939    7,241      6,039.3     +3
5              33,533    7,777      6,310.6     +2
6              34,834    8,293      6,525.6     +5
=============  ========  =========  ==========  ============

Layout adds cells to the synthesized netlist. For the depth of 6 we count:

- about 360 buffers of the scan enable tree (one for each 24 flops, and a
  trunk for each of the 16 chains)
- about 450 clock tree buffers
- about 3,200 hold buffers on the 632 timed inputs of the register files, at
  five for each input (they need about 50 ps of hold)
- about 2,300 hold buffers on shift paths, at 0.28 for each flop
- about 1,750 buffers from repair of slew, fanout and the wide enables
  (5% of the netlist)

That gives about 42,900 placed instances at a depth of 6 and about 39,500 at
4, so 6 comes nearest the planned 50,000, and we chose it. The depth does
not change hit throughput. The RTL default of ``BUFFER_BEATS`` in the top is
still 4 and must become 6, because the sign-off checks use the default.

Outline
-------

At a depth of 6 the standard cells take 4,508 um2. The scan swap adds
0.0729 um2 for each of the 8,293 flops (SDFHx1 against DFFHQNx1), 605 um2 in
all. The register files take 2,060 um2 by their LEF outlines. At 54%
utilization the core is 13,282 um2, which is 141 x 94 um at 1.5:1, a little
smaller than the plan's 148 x 99 um.

Threshold voltages
------------------

With LVT and RVT alone the estimate meets 1.0 ns by 1 ps, and its latest path
is the register file read into ``s3_record``. Layout will not keep a margin
of 1 ps, so combinational cells may also take SLVT (``USE_SLVT = 1``). Flops
and clock gates stay LVT or RVT either way.

=====================  ========  ==========  ============  ======
libraries              cells     area (um2)  slack (ps)    SLVT
=====================  ========  ==========  ============  ======
LVT and RVT            35,086    6,560.0     +1            0%
LVT, RVT and SLVT      34,834    6,525.6     +5            5.8%
=====================  ========  ==========  ============  ======

The census of the chosen netlist::

    standard cells     34826
    LVT           5871   16.9%
    RVT          26931   77.3%
    SLVT          2024    5.8%
    census PASS: no excluded cell, SLVT 5.8% of 34826 instances

Worst paths
-----------

=========================================================  ===========  ===========
path                                                       clock        slack (ps)
=========================================================  ===========  ===========
``u_input.read_pointer`` to ``u_tag.block_free``            core_clk     +5
register file ``rdata_out`` to ``s3_record`` (read path)    core_clk     +5
``rast_data`` to ``u_tag.u_lookup.entry_match``             core_clk     +10
``u_result.read_pointer`` to ``blend_data`` (port)          core_clk     +16
``fabric_rst_n`` to ``axi_arvalid`` (reset bound)           none         +209
=========================================================  ===========  ===========

- The tag unit's block free list and the register file read path into the
  S3 record mux are the two core paths to watch. The read path is the one
  that the plan expected, and its figure rests on the typical-only view.
- The rasterizer link's 400 ps input budget leaves the tag compare about
  10 ps of margin.
- The ready and valid outputs gated by the reset ports meet their 1.0 ns
  bound with about 200 ps to spare.

Without the estimate (ideal clocks, wires by fanout and no repair of wide
nets) the worst core endpoint is a lane's ``s3_record`` at -77 ps and the
worst fabric endpoint is ``u_axi_master.beats_left`` at -7 ps against
1.25 ns.

Equivalence
-----------

The synthesized netlist was proved equal to the RTL, registers free, with
both clocks listed. The RTL reads past the end of a FIFO's storage for
depths of 3, 5 and 6 (the read address never gets there, but the reference
gives x), so the proof lets that x take any value. Storage of 2^n words in
``async_fifo`` would remove the exception.

Not checked
-----------

- Hold is not timed by synthesis.
- The netlist was not simulated at gate level.
- The placed netlist with scan chains has not been proved against the RTL,
  since layout has not reached it with these settings.
- The placed instance count above is an estimate until layout has run at a
  depth of 6.
