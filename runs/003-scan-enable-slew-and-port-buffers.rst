Scan enable slew and port buffers
=================================

The first routed layout that was clean in the router went through sign-off's
timing and electrical checks alone. Slack passed in both modes at every
corner, with 34.6 ps of setup at SS and 14.9 ps of hold at FF. Electrical
failed twice::

    fail slew/func/SS: 24 pins over; worst g_lane[1].u_lane.s4_record[4]$_DFF_P_/SE 0.3999 ns (at most 0.32)
    fail port_buffers: 44 ports meet logic with no buffer or pad between: axi_arvalid, axi_awvalid,
      axi_bready, axi_rlast, axi_rready and 39 more

Scan enable
-----------

All 24 pins hang on one branch of the scan enable tree, driven by
``rebuffer4``, an ``INVx1`` that timing-driven placement had put into the
tree. The functional SDC holds ``scan_en`` at 0 by case analysis, so every
repair step took the tree for a constant net and left its slew alone. The
flow's own reports did not show the pin either.

``flow/place.tcl`` now lifts the case analysis on ``scan_en`` for the
``repair_design`` after global placement and reads the SDC again afterwards,
so the tree is repaired for slew, load and fanout like any other net.

Port buffers
------------

The ready and valid outputs are pulled low by their reset port through an AND
gate behind the flop, and several AXI inputs go straight into logic.
``flow/place.tcl`` runs ``buffer_ports`` before global placement, which puts a
buffer on every port but the clocks and ``scan_en``.

Result
------

======================  ==============  ==============  ===============  =============
layout                  setup, SS       hold, FF        electrical       instances
======================  ==============  ==============  ===============  =============
before                  +34.6 ps        +14.9 ps        2 items failed   43,252
after                   +30.0 ps        +13.0 ps        passed           44,123
======================  ==============  ==============  ===============  =============

The instance counts leave out taps and fill. ``buffer_ports`` added 1,166
cells (726 on inputs, 440 on outputs), and it chose ``HB1xp67``, which also
serves the hold padding that the inputs need with a minimum delay of 0.
Repair then needed fewer cells of its own, and the block grew by 871
instances. The worst setup path
after the change runs from ``rast_data[17]`` into the tag compare
(``u_tag.u_lookup.entry_match[9]``), whose 400 ps input budget now includes
the port buffer.

Both runs were judged with ``signoff run signoff/corinna_zc.toml --only
slack,electrical``, which took a little over three minutes each.
