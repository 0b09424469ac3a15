First whole sign-off runs
=========================

Once the layout routed clean and passed the timing and electrical checks, we
ran the whole sign-off, ``signoff run signoff/corinna_zc.toml``, in the
background. Each run took 20 to 23 minutes on this machine, and no single
process of it held more than 5.7 GB.

First run
---------

Every physical check passed: no router violation, no open or short, a clean
DRC deck (34,378 markers in the 13 rules that stock blocks break too), clean
LVS, 25 ps of clock skew and 10.3 ps of port skew at SS. Every check that
reads the final netlist stopped on one line::

    ERROR: Cannot add cell `\macro_clock_branch_0' because a signal with the same name
      was already created at .../layout/final.v:34838

``flow/cts.tcl`` had given the branch buffer beside each lane's gate and the
net it drives the same name, which DEF allows and Verilog does not. So
gatesim, equiv, rtl, structure, crossings, power and ir could not run, and
the four branch nets lacked parasitics. The net is now ``macro_clock_N``.

Second run
----------

25 checks passed, and three failed:

- ``ir``, 3.00% on VDD and 3.70% on VSS against 2%. The cause and the fix
  are in ``005-ir-drop.rst``.
- ``structure``, with 42 constant outputs and 8 unread inputs. These are the
  fixed AXI fields (burst, size, cache, prot, qos, lock and the read length),
  the response codes that the block does not examine, the top bit of the B
  ID, and the reserved link bits. The interface specification defines all of
  them, so ``signoff/corinna_zc.toml`` now lists them under ``[[allow]]`` with
  that reason.
- ``mutants`` only through a stale pending row, since the bench had been
  sharpened in the meantime.

The setup figure moved from +30.0 ps to +24.2 ps, because the branch nets
were now extracted and clock the macros a little later. The worst path became
the register file read into S3, as the plan expected::

    setup/func/SS | 0.024227 ns (at least 0), g_lane[0].u_lane.u_record_ram.u_macro/rdata_out[38]
      to g_lane[0].u_lane.s3_record[44]$_DFF_P_/D

This run was made with ``--record`` and wrote ``runs/signoff.csv``.

=============  ==========  =========  =========  ============  =====  =====
run            setup, SS   hold, FF   drop       router viol.  DRC    LVS
=============  ==========  =========  =========  ============  =====  =====
first          +30.0 ps    +13.0 ps   not run    0             0      clean
second         +24.2 ps    +13.0 ps   3.70%      0             0      clean
=============  ==========  =========  =========  ============  =====  =====
