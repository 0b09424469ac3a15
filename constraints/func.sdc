# CLOCKS
# The core period is a variable of the configuration: 1000 ps for the 1.0 and compact outlines, 909 ps for the
# fast grade. The flow's make files and sign-off's modes set it in the environment, and reading fails without it.
set core_period $::env(CORE_PERIOD_PS)
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period 1250 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 25 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode holds scan_en low, which also closes the test enable of every root clock gate.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]

# Rasterizer link
set_input_delay {*}$core_edge -max 400 [get_ports {rast_valid rast_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {rast_valid rast_data[*]}]
set_output_delay {*}$core_edge -max 400 [get_ports rast_ready]
set_output_delay {*}$core_edge -min 0 [get_ports rast_ready]

# Results to blending
set_input_delay {*}$core_edge -max 450 [get_ports blend_ready]
set_input_delay {*}$core_edge -min 0 [get_ports blend_ready]
set_output_delay {*}$core_edge -max 450 [get_ports {blend_valid blend_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {blend_valid blend_data[*]}]

# AXI4 master
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$fabric_edge -max 550 $axi_inputs
set_input_delay {*}$fabric_edge -min 0 $axi_inputs
set_output_delay {*}$fabric_edge -max 550 $axi_outputs
set_output_delay {*}$fabric_edge -min 0 $axi_outputs

# Scan
set_input_delay {*}$core_edge -max 500 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_edge -max 500 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_edge -min 0 -add_delay [get_ports scan_en]
set edges [dict create core_clk $core_edge fabric_clk $fabric_edge]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set edge [dict get $edges [scan_port_clock $port]]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$edge -max 500 $port
    set_input_delay {*}$edge -min 0 $port
  } else {
    set_output_delay {*}$edge -max 500 $port
    set_output_delay {*}$edge -min 0 $port
  }
}
