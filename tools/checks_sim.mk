# RUNS OF THE OWN CHECKS
# Netlists carry no timescale of their own. The runs have no delays, so the specify blocks of the kit's cell
# models are left out.
CHECK_SIM_FLAGS := -nospecify --timescale 1ns/1ps

# Flops that the workload never writes would stay unknown and count no activity, so the power run starts the
# flops and latches of the cell models from random values. Reset still sets the state that the windows measure.
CHECK_POWER_SIM_FLAGS := -initreg random:1
