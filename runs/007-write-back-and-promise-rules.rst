Write-back and promise rules
============================

A second reading of the plan gave six cases. Four of them the design
already held, and two cost hit throughput, so the RTL changed in two places
of the tag unit and one of the input stage:

- A dirty tile was written back whenever no slot was free or clean. A stream
  of hits over eight dirty tiles then wrote back the tile that it needed
  next, and ran at 23 quads per 1,000 cycles. A write-back now starts only
  for a packet that waits for a slot or a block, a flush or a surface change.
- Every quad of a tile without a block needed a block promise. With four
  owners, a compressed fifth tile ran at 500 quads per 1,000 cycles. The
  input stage now decodes whether a quad can expand a pixel as it enters S0,
  and only such a quad needs a promise.

Both streams are new directed bench cases and now run at 1,000 quads per
1,000 cycles. The new decode sits on the link's input path (24-bit compares
into the skid registers) and costs no slack on the paths that bind.

Layout
------

The first layout of the new netlist failed two items of sign-off's
electrical check::

    FAIL  electrical   10 of 13 items passed, 375 s
        fail slew/func/SS: 2 pins over; worst rebuffer5130/A 0.3218 ns (at most 0.32), rebuffer1325/A 0.3206 ns (at most 0.32)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_wready

The repairs inside timing-driven placement had taken the buffer off three
input ports, ``axi_wready`` among them, and the ECO repair met the slew limit
with the flow's extraction, which read 0.6% below sign-off's. Placement now
puts a buffer back on every input that drives other logic, and the ECO
repair keeps 3% of each slew limit in hand. The next layout passed both
items with setup and hold as before.

Whole sign-off
--------------

The whole run with ``--record`` on the committed RTL and flow took 19
minutes 17 seconds, and its largest process held 5.4 GB::

    PASS  slack        36 of 36 items passed, 239 s
    PASS  electrical   13 of 13 items passed, 231 s
    PASS  mutants      2 of 2 items passed, 782 s
    PASS  ir           2 of 2 items passed, 788 s
    PASS  clocks       16 of 16 items passed, 1146 s
    SIGNOFF PASS corinna_zc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a recording run. The own checks on
the same netlist and parasitics printed::

    SCAN PASS 16 chains, 777 shifts at 10 ns
    RESET PASS 7 control outputs known after every release
    power PASS: idle standard-cell power is 3.8% of full load, within 15%
    census PASS: no excluded cell, SLVT 1.3% of 43059 instances

and the final netlist was proved equal to the RTL (``make
equivalence-final``).

=============================  ============  ============
figure                         before (006)  after (007)
=============================  ============  ============
setup slack, SS                +26.5 ps      +26.2 ps
hold slack, FF                 +14.7 ps      +14.5 ps
synthesized cells              34,398        34,790
placed cells                   42,081        43,059
die                            143.1 x 96.1  143.5 x 96.7
utilization                    58.9%         59.1%
power at TT, full load         90.1 mW       90.6 mW
static drop, VDD and VSS       1.27%, 1.66%  1.27%, 1.66%
idle / full load               3.8%          3.8%
hits on eight dirty tiles      not measured  1,000
hits beside four owners        not measured  1,000
mutants caught, all, control   27/30, 18/20  27/30, 18/20
=============================  ============  ============

The mutant check listed ``stage4_expandable`` held at 1 as a survivor in a
first run. The case ``single_depth_block_choice`` was added for it, and the
whole run caught it.

Clean rebuild
-------------

``make signoff`` in a fresh clone of commit a971737, with an empty build
folder, rebuilt the netlist and layout to the GDS and ran the whole sign-off
and the own checks. The figures equal those above to the last digit::

    PASS  clocks       16 of 16 items passed, 1422 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS corinna_zc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The target took 31 minutes 25 seconds with CI and the protocol models
running beside it, and its largest process held 5.5 GB.

Not run in that target: ``make model``, ``make bench-depths`` and ``make
bench-four-state``, which ran outside it on the same RTL and passed. The
models found no error in 1,812,780, 2,165,456 and 409,242 states.
