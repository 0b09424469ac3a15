Sign-off of the low-power derivative
====================================

``corinna_zc-lp`` was laid out with ``make GRADE=lp layout`` from its own
synthesis (34,777 cells, 8,300 registers) and the tree of
``025-lp-register-file-clocks.rst``, and signed off with ``make GRADE=lp
signoff SIGNOFF_FLAGS=--record`` on the working tree that became the
layout commit of the derivative. Two layouts were signed off. The first
failed on one slew and left 0.1 ps of hold on ``scan_en``, and the second
changes only the ECO stage.

First layout
------------

Sign-off gave 27 passed checks and failed ``electrical``, 11 of 13 items:

::

  u_bridge.u_command_fifo.u_read_sync.q[3]$_DFF_P_/SI    0.320000    0.332835   -0.012835 (VIOLATED)
  hold10932/Y                                            0.320000    0.330985   -0.010985 (VIOLATED)

``hold10932`` is one of the 204 hold buffers of the ECO stage, which runs
its slew repair before its hold repair. The same run found the worst hold
of every mode and corner at +0.1 ps, scan shift at FF, from ``scan_en``
launched at the fabric registers' mean arrival to the SE pins of lane
registers::

  scan_en (in)                          0.1013   fabric_clk, reference 0.1006
  scan_enable_port_buffer9907/Y         0.1232
  hold11003/Y  HB1xp67                  0.1504
  g_lane[0].u_lane.s3_slot[2]/SE        0.1506   arrival
  g_lane[0].u_lane.s3_slot[2]/CLK       0.1337   core_clk, lane 0 register tree
  required (uncertainty 10, hold 6.9)   0.1505   slack +0.1 ps

In scan shift both clocks come from one source, so a change of ``scan_en``
at the fabric registers' edge reaches the lanes. Functional timing, which
is what the flow repairs against, leaves that path between unrelated
clocks. The derivative's lane registers sit behind one more buffer than
in 1.0 (the register tree's buffer beside the lane gate), so they are
clocked later and the 1.0 layout's +4.8 ps shrank to +0.1 ps.

Fix
---

The ECO stage takes two settings of the configuration (``flow/outlines/lp.tcl``),
which the released configurations do not set:

- ``eco_scan_enable_hold_extra`` (20 ps): after the usual hold repair,
  ``scan_en``'s minimum input delay is taken 20 ps earlier against both
  clocks for one more hold repair, and the constraints' own values are then
  set again. That pass found 10 endpoints and inserted 20 hold buffers.
- ``eco_slew_after_hold``: the slew repair runs again after the hold repair.
  It resized one cell.

The flow's own figures after the ECO stage stayed at +23.1 ps setup and
+14.1 ps hold, with no router violation.

Second layout
-------------

``SIGNOFF PASS corinna_zc-lp: 28 passed``, with frozen, antenna, rebuilt,
levels, faults and record not applicable (the record check had no row for
the derivative yet and wrote its figures with ``--record``).

==========================================  =====================  =====================
figure                                      first layout           second layout
==========================================  =====================  =====================
setup, SS, functional                       +32.4 ps               +32.4 ps
hold, FF, functional                        +13.7 ps               +13.7 ps
hold, FF, scan shift                        +0.1 ps                +13.7 ps
hold, SS, functional and scan shift         +40.4, +30.3 ps        +40.1, +40.1 ps
electrical                                  2 slews over 320 ps    13 of 13
port register skew, SS                      15.9 ps                15.4 ps core, 7.0 fabric
power at TT, load window                    67.494 mW              67.494 mW
drop, VDD and VSS                           not recorded           1.25%, 1.44%
placed instances                            43,482                 43,502
cell area                                   5,818.6 um2            5,819.8 um2
==========================================  =====================  =====================

The worst setup by startpoint class, from the sign-off run's functional
table at SS (``make GRADE=lp paths PATHS_STAGE=signoff``)::

  startpoint class   endpoints  failing  worst ps  worst path
  register files           220        0      32.4  g_lane[0].u_lane.u_record_ram.u_macro/rdata_out[32] -> g_lane[0].u_lane.s3_record[35]
  S2 registers             155        0      47.8  g_lane[3].u_lane.s2_far_quad_match -> g_lane[3].u_lane.s3_record[46]
  S3 registers               9        0      57.7  g_lane[1].u_lane.s3_expanded_after -> u_tag.slot_count[41]
  crossing FIFOs             2        0      75.9  u_bridge.u_evict_fifo.u_write_sync.q[2] -> u_tag.issue_block[0]
  input ports               18        0      34.0  rast_data[160] -> u_input.g_entry[0].packet_single_depth
  other registers            7        0      56.8  u_tag.stage4_slot[1] -> u_tag.block_free[0]

The S3 read from the register files, +26.2 ps on ``corinna_zc-eco``, is
+32.4 ps here.

Power by group
--------------

``make GRADE=lp power-groups`` on the second run, against release 1.3's
``corinna_zc-eco`` (``024-lp-power-baseline.rst``), in mW at TT on the load
window:

========================================  ==================  =================
group                                     ``corinna_zc-eco``  ``corinna_zc-lp``
========================================  ==================  =================
register files, stated power              32.000              32.000
register files, clock pins (16)           43.040              19.941
register files, other pins                0.124               0.086
register files, leakage                   1.031               1.031
standard cells, clock tree                2.673               2.741
standard cells, flops                     6.822               6.748
standard cells, other logic               4.898               4.946
total                                     90.588              67.494
========================================  ==================  =================

The overflow files' clock pins carry no activity in the window, and each
record file's read clock runs at every edge and its write clock at 84% to
86% of them. The clock tree grew by 0.07 mW with the larger lane gates and
the added buffers. The goal is 72.5 mW.

Own checks
----------

On the second layout, after the sign-off run:

- equivalence of the final netlist with the derivative's RTL: equivalent
  (``make GRADE=lp equivalence-final``)
- scan shift: ``SCAN PASS 16 chains, 781 shifts at 10 ns``, every flop on
  a chain
- four-state reset: ``RESET PASS 7 control outputs known after every release``
- idle power: 4.4% of full load, at most 4.4% with the unknown nets bounded
- census: no excluded cell in the three netlists, SLVT 5.4% (synthesis),
  10.0% (placed) and 2.3% (final)
- views: 19 of 20. ``timing.func.ss`` fails on one port::

    blend_ready hold: model 58.5 ps against flat 61.9 ps, -3.5, tolerance -3.3 .. +3.3

  The model is 0.2 ps further from the flat timing than the tolerance
  allows, and on the safe side: it gives a top 3.5 ps less hold on
  ``blend_ready`` than the block has. At FF the same port is within its
  tolerance (-2.4 ps). The miss is listed in the README.

  The error is not the port's wire or the table's interpolation. ``make
  GRADE=lp views-model-probe`` (``scripts/model_probe.tcl``) times the
  block at SS under the model's own constraints, with the clock
  reconvergence credit off, at 0, 20 and 40 ps of transition on
  ``blend_ready`` and ``core_clk``, and gives the hold constraint that the
  model tabulates. On a rebuild of the release layout (final DEF
  ``5578f8c8dfd8``, as released), whose views comparison gave the same
  miss:

  ==========  ==============  ===========  ==============  ===========
  transition  falling, block  falling,     rising, block   rising,
                              model                        model
  ==========  ==============  ===========  ==============  ===========
  0 ps        101.97          105.45       89.03           94.44
  20 ps       102.41          105.89       89.63           89.04
  40 ps       101.88          105.36       90.14           85.00
  ==========  ==============  ===========  ==============  ===========

  The falling arc, which binds, is 3.48 ps high at every point, so the
  model writer times this port's path (``input270`` to
  ``read_pointer[0]``) 3.5 ps more pessimistically than the timer does.
  The rising arc, about 13 ps smaller, runs from 5.4 ps high to 5.1 ps low
  across the table.

Not checked
-----------

- The lead of each register-file clock pin was not measured again on this
  layout. Its tree stage was rebuilt with the same script and settings as in
  ``025-lp-register-file-clocks.rst``, and the route stage's figures equal
  those given there (+23.2 ps setup, +13.8 ps hold).
- Drop was not recorded for the first layout, whose run was not kept.
