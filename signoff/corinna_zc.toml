include = "signoff/corinna_zc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/corinna_zc.v"
def = "build/layout/final/corinna_zc.def"
gds = "build/layout/final/corinna_zc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/sim/fakeregfile_64x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released into both domains through a two-flop sync_cell"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["scan_shift"]
reason = "the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.*_fifo.write_gray", "u_bridge.*_fifo.read_gray",
        "u_bridge.*_fifo.u_*_handshake.frozen", "u_bridge.*_fifo.u_*_handshake.cleared"]
reason = "Gray pointers and reset handshake states of the four crossing FIFOs; each step changes one bit"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.*_fifo.storage"]
reason = "FIFO words, read through a mux that the reader's pointer selects once the synchronized Gray pointer shows them written"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; until then scan_out is tied low and scan_in is unread"

# POWER
[power]
workload = "test=workload,seed=1"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
