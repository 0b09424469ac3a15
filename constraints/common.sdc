# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set register_files [get_lib_cells */fakeregfile_*]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# BOUNDS
# Crossings and reset ports are bounded to one core period, rounded down to 100 ps: 1000 ps in the 1.0
# configurations and 900 ps in the fast grade. The environment gives the bound, as it gives the period.
set crossing_bound $::env(CROSSING_BOUND_PS)

# RESETS
# Both reset ports are asserted asynchronously. They reach only the first stages of the reset synchronizers
# and the AND gates that pull the ready and valid outputs low behind their flops, so every path from them is
# bounded to one core period instead of being timed to either clock.
set reset_ports [get_ports {core_rst_n fabric_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
# The synchronizers resample the release, so the ports have no hold requirement.
set_false_path -hold -from $reset_ports

# CROSSINGS
# Every signal that enters a two-flop synchronizer (Gray pointers, FIFO handshake states and the synchronized
# resets) comes from the other domain or from a reset port. Its path to the first stage is bounded so that the
# bits of a pointer arrive within one core period of each other.
set first_stages [get_pins -hierarchical *first_stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $first_stages
# The first stage may go metastable by design, so hold is not checked on its data pin.
set_false_path -hold -to $first_stages

# A FIFO word is written in one domain and read in the other through a mux that the reader's own pointer
# selects. It is read only after its Gray pointer has passed the synchronizer, so the read path is bounded
# like the pointer. The bound ends at the reader's clock, which leaves the word's own hold loop timed.
set core_words [get_cells -hierarchical {*u_command_fifo.storage* *u_evict_fifo.storage*}]
set fabric_words [get_cells -hierarchical {*u_fill_fifo.storage* *u_done_fifo.storage*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_words -to [get_clocks fabric_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from $fabric_words -to [get_clocks core_clk]
# The word stands for at least two reader cycles before it is read, so hold is not checked across.
set_false_path -hold -from $core_words -to [get_clocks fabric_clk]
set_false_path -hold -from $fabric_words -to [get_clocks core_clk]

# SCAN PORT DOMAINS
# Each chain stays in one clock domain, but placement decides which chains serve which domain. A scan port
# therefore takes the clock of the flop at its end of the chain, and core_clk while it reaches no flop.
proc scan_port_clock {port} {
  if {[get_property $port direction] eq "input"} {
    set flops [get_fanout -from $port -flat -only_cells -endpoints_only]
  } else {
    set flops [get_fanin -to $port -flat -only_cells -startpoints_only]
  }
  foreach flop $flops {
    foreach clock_pin [get_pins -of_objects $flop -filter "is_register_clock == 1"] {
      foreach clock [get_property $clock_pin clocks] {
        return [get_name $clock]
      }
    }
  }
  return core_clk
}
