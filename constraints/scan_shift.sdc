# CLOCKS
# The tester shifts both domains at 100 MHz from one source, so the two clocks are in phase here.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# The tester holds both resets inactive while it shifts. A reset that fell here would reach the ready and
# valid outputs through their AND gates, and a 4 ns output budget leaves no room for the 1 ns reset bound.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

source constraints/common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]

# Core domain
set core_inputs [get_ports {rast_valid rast_data[*] blend_ready}]
set core_outputs [get_ports {rast_ready blend_valid blend_data[*]}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Fabric domain
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$fabric_edge -max 4000 $axi_inputs
set_input_delay {*}$fabric_edge -min 0 $axi_inputs
set_output_delay {*}$fabric_edge -max 4000 $axi_outputs
set_output_delay {*}$fabric_edge -min 0 $axi_outputs

# Scan
# scan_en is left free and timed like the other scan inputs, so that its change between shift and capture is
# checked at every SE pin and at the test enable of every root clock gate.
set_input_delay {*}$core_edge -max 4000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_edge -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_edge -min 0 -add_delay [get_ports scan_en]
set edges [dict create core_clk $core_edge fabric_clk $fabric_edge]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set edge [dict get $edges [scan_port_clock $port]]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$edge -max 4000 $port
    set_input_delay {*}$edge -min 0 $port
  } else {
    set_output_delay {*}$edge -max 4000 $port
    set_output_delay {*}$edge -min 0 $port
  }
}
