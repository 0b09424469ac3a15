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

# FIXED AND IGNORED AXI FIELDS
[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_awburst", "axi_arcache", "axi_awcache", "axi_arprot", "axi_awprot", "axi_arqos",
         "axi_awqos", "axi_arsize", "axi_awsize", "axi_arlock", "axi_awlock", "axi_arlen"]
reason = "fixed by Corinna-ZC interface, section AXI4 master: INCR bursts of 32-byte beats, cache 0011, prot, qos and lock 0, and every read burst 16 beats long"

[[allow]]
what = "unread_input"
names = ["axi_bresp", "axi_rresp", "axi_bid[3]", "rast_data[437]", "rast_data[438]", "rast_data[439]"]
reason = "Corinna-ZC interface: responses are not examined (section AXI4 master), write IDs are {0, slot} so the top bit of the B ID carries nothing, and link bits [439:437] are reserved and ignored (section Rasterizer packets)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; until then scan_out is tied low and scan_in is unread"

# POWER
# The feed points are the bump pads that flow/pdn.tcl lays on the M9 straps and writes to
# build/layout/pdn/power_sources.toml, copied here. They must be copied again when the grid changes.
[power]
workload = "test=workload,seed=1"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
sources.VDD = [
  ["M9", 10.0, 10.8], ["M9", 10.0, 12.4], ["M9", 10.0, 14.0], ["M9", 10.0, 15.6], ["M9", 10.0, 17.2], ["M9", 10.0, 18.8],
  ["M9", 10.0, 41.2], ["M9", 10.0, 42.8], ["M9", 10.0, 44.4], ["M9", 10.0, 46.0], ["M9", 10.0, 47.6], ["M9", 10.0, 49.2],
  ["M9", 10.0, 50.8], ["M9", 10.0, 52.4], ["M9", 10.0, 54.0], ["M9", 10.0, 55.6], ["M9", 10.0, 57.2], ["M9", 10.0, 58.8],
  ["M9", 10.0, 81.2], ["M9", 10.0, 82.8], ["M9", 10.0, 84.4], ["M9", 10.0, 86.0], ["M9", 10.0, 87.6], ["M9", 10.0, 89.2],
  ["M9", 18.0, 10.8], ["M9", 18.0, 12.4], ["M9", 18.0, 14.0], ["M9", 18.0, 15.6], ["M9", 18.0, 17.2], ["M9", 18.0, 18.8],
  ["M9", 18.0, 41.2], ["M9", 18.0, 42.8], ["M9", 18.0, 44.4], ["M9", 18.0, 46.0], ["M9", 18.0, 47.6], ["M9", 18.0, 49.2],
  ["M9", 18.0, 50.8], ["M9", 18.0, 52.4], ["M9", 18.0, 54.0], ["M9", 18.0, 55.6], ["M9", 18.0, 57.2], ["M9", 18.0, 58.8],
  ["M9", 18.0, 81.2], ["M9", 18.0, 82.8], ["M9", 18.0, 84.4], ["M9", 18.0, 86.0], ["M9", 18.0, 87.6], ["M9", 18.0, 89.2],
  ["M9", 42.0, 10.8], ["M9", 42.0, 12.4], ["M9", 42.0, 14.0], ["M9", 42.0, 15.6], ["M9", 42.0, 17.2], ["M9", 42.0, 18.8],
  ["M9", 42.0, 41.2], ["M9", 42.0, 42.8], ["M9", 42.0, 44.4], ["M9", 42.0, 46.0], ["M9", 42.0, 47.6], ["M9", 42.0, 49.2],
  ["M9", 42.0, 50.8], ["M9", 42.0, 52.4], ["M9", 42.0, 54.0], ["M9", 42.0, 55.6], ["M9", 42.0, 57.2], ["M9", 42.0, 58.8],
  ["M9", 42.0, 81.2], ["M9", 42.0, 82.8], ["M9", 42.0, 84.4], ["M9", 42.0, 86.0], ["M9", 42.0, 87.6], ["M9", 42.0, 89.2],
  ["M9", 50.0, 10.8], ["M9", 50.0, 12.4], ["M9", 50.0, 14.0], ["M9", 50.0, 15.6], ["M9", 50.0, 17.2], ["M9", 50.0, 18.8],
  ["M9", 50.0, 41.2], ["M9", 50.0, 42.8], ["M9", 50.0, 44.4], ["M9", 50.0, 46.0], ["M9", 50.0, 47.6], ["M9", 50.0, 49.2],
  ["M9", 50.0, 50.8], ["M9", 50.0, 52.4], ["M9", 50.0, 54.0], ["M9", 50.0, 55.6], ["M9", 50.0, 57.2], ["M9", 50.0, 58.8],
  ["M9", 50.0, 81.2], ["M9", 50.0, 82.8], ["M9", 50.0, 84.4], ["M9", 50.0, 86.0], ["M9", 50.0, 87.6], ["M9", 50.0, 89.2],
  ["M9", 58.0, 10.8], ["M9", 58.0, 12.4], ["M9", 58.0, 14.0], ["M9", 58.0, 15.6], ["M9", 58.0, 17.2], ["M9", 58.0, 18.8],
  ["M9", 58.0, 41.2], ["M9", 58.0, 42.8], ["M9", 58.0, 44.4], ["M9", 58.0, 46.0], ["M9", 58.0, 47.6], ["M9", 58.0, 49.2],
  ["M9", 58.0, 50.8], ["M9", 58.0, 52.4], ["M9", 58.0, 54.0], ["M9", 58.0, 55.6], ["M9", 58.0, 57.2], ["M9", 58.0, 58.8],
  ["M9", 58.0, 81.2], ["M9", 58.0, 82.8], ["M9", 58.0, 84.4], ["M9", 58.0, 86.0], ["M9", 58.0, 87.6], ["M9", 58.0, 89.2],
  ["M9", 82.0, 10.8], ["M9", 82.0, 12.4], ["M9", 82.0, 14.0], ["M9", 82.0, 15.6], ["M9", 82.0, 17.2], ["M9", 82.0, 18.8],
  ["M9", 82.0, 41.2], ["M9", 82.0, 42.8], ["M9", 82.0, 44.4], ["M9", 82.0, 46.0], ["M9", 82.0, 47.6], ["M9", 82.0, 49.2],
  ["M9", 82.0, 50.8], ["M9", 82.0, 52.4], ["M9", 82.0, 54.0], ["M9", 82.0, 55.6], ["M9", 82.0, 57.2], ["M9", 82.0, 58.8],
  ["M9", 82.0, 81.2], ["M9", 82.0, 82.8], ["M9", 82.0, 84.4], ["M9", 82.0, 86.0], ["M9", 82.0, 87.6], ["M9", 82.0, 89.2],
  ["M9", 90.0, 10.8], ["M9", 90.0, 12.4], ["M9", 90.0, 14.0], ["M9", 90.0, 15.6], ["M9", 90.0, 17.2], ["M9", 90.0, 18.8],
  ["M9", 90.0, 41.2], ["M9", 90.0, 42.8], ["M9", 90.0, 44.4], ["M9", 90.0, 46.0], ["M9", 90.0, 47.6], ["M9", 90.0, 49.2],
  ["M9", 90.0, 50.8], ["M9", 90.0, 52.4], ["M9", 90.0, 54.0], ["M9", 90.0, 55.6], ["M9", 90.0, 57.2], ["M9", 90.0, 58.8],
  ["M9", 90.0, 81.2], ["M9", 90.0, 82.8], ["M9", 90.0, 84.4], ["M9", 90.0, 86.0], ["M9", 90.0, 87.6], ["M9", 90.0, 89.2],
  ["M9", 98.0, 10.8], ["M9", 98.0, 12.4], ["M9", 98.0, 14.0], ["M9", 98.0, 15.6], ["M9", 98.0, 17.2], ["M9", 98.0, 18.8],
  ["M9", 98.0, 41.2], ["M9", 98.0, 42.8], ["M9", 98.0, 44.4], ["M9", 98.0, 46.0], ["M9", 98.0, 47.6], ["M9", 98.0, 49.2],
  ["M9", 98.0, 50.8], ["M9", 98.0, 52.4], ["M9", 98.0, 54.0], ["M9", 98.0, 55.6], ["M9", 98.0, 57.2], ["M9", 98.0, 58.8],
  ["M9", 98.0, 81.2], ["M9", 98.0, 82.8], ["M9", 98.0, 84.4], ["M9", 98.0, 86.0], ["M9", 98.0, 87.6], ["M9", 98.0, 89.2],
  ["M9", 122.0, 10.8], ["M9", 122.0, 12.4], ["M9", 122.0, 14.0], ["M9", 122.0, 15.6], ["M9", 122.0, 17.2], ["M9", 122.0, 18.8],
  ["M9", 122.0, 41.2], ["M9", 122.0, 42.8], ["M9", 122.0, 44.4], ["M9", 122.0, 46.0], ["M9", 122.0, 47.6], ["M9", 122.0, 49.2],
  ["M9", 122.0, 50.8], ["M9", 122.0, 52.4], ["M9", 122.0, 54.0], ["M9", 122.0, 55.6], ["M9", 122.0, 57.2], ["M9", 122.0, 58.8],
  ["M9", 122.0, 81.2], ["M9", 122.0, 82.8], ["M9", 122.0, 84.4], ["M9", 122.0, 86.0], ["M9", 122.0, 87.6], ["M9", 122.0, 89.2],
  ["M9", 130.0, 10.8], ["M9", 130.0, 12.4], ["M9", 130.0, 14.0], ["M9", 130.0, 15.6], ["M9", 130.0, 17.2], ["M9", 130.0, 18.8],
  ["M9", 130.0, 41.2], ["M9", 130.0, 42.8], ["M9", 130.0, 44.4], ["M9", 130.0, 46.0], ["M9", 130.0, 47.6], ["M9", 130.0, 49.2],
  ["M9", 130.0, 50.8], ["M9", 130.0, 52.4], ["M9", 130.0, 54.0], ["M9", 130.0, 55.6], ["M9", 130.0, 57.2], ["M9", 130.0, 58.8],
  ["M9", 130.0, 81.2], ["M9", 130.0, 82.8], ["M9", 130.0, 84.4], ["M9", 130.0, 86.0], ["M9", 130.0, 87.6], ["M9", 130.0, 89.2],
  ["M9", 138.0, 10.8], ["M9", 138.0, 12.4], ["M9", 138.0, 14.0], ["M9", 138.0, 15.6], ["M9", 138.0, 17.2], ["M9", 138.0, 18.8],
  ["M9", 138.0, 41.2], ["M9", 138.0, 42.8], ["M9", 138.0, 44.4], ["M9", 138.0, 46.0], ["M9", 138.0, 47.6], ["M9", 138.0, 49.2],
  ["M9", 138.0, 50.8], ["M9", 138.0, 52.4], ["M9", 138.0, 54.0], ["M9", 138.0, 55.6], ["M9", 138.0, 57.2], ["M9", 138.0, 58.8],
  ["M9", 138.0, 81.2], ["M9", 138.0, 82.8], ["M9", 138.0, 84.4], ["M9", 138.0, 86.0], ["M9", 138.0, 87.6], ["M9", 138.0, 89.2]
]
sources.VSS = [
  ["M9", 22.0, 21.2], ["M9", 22.0, 22.8], ["M9", 22.0, 24.4], ["M9", 22.0, 26.0], ["M9", 22.0, 27.6], ["M9", 22.0, 29.2],
  ["M9", 22.0, 30.8], ["M9", 22.0, 32.4], ["M9", 22.0, 34.0], ["M9", 22.0, 35.6], ["M9", 22.0, 37.2], ["M9", 22.0, 38.8],
  ["M9", 22.0, 61.2], ["M9", 22.0, 62.8], ["M9", 22.0, 64.4], ["M9", 22.0, 66.0], ["M9", 22.0, 67.6], ["M9", 22.0, 69.2],
  ["M9", 22.0, 70.8], ["M9", 22.0, 72.4], ["M9", 22.0, 74.0], ["M9", 22.0, 75.6], ["M9", 22.0, 77.2], ["M9", 22.0, 78.8],
  ["M9", 30.0, 21.2], ["M9", 30.0, 22.8], ["M9", 30.0, 24.4], ["M9", 30.0, 26.0], ["M9", 30.0, 27.6], ["M9", 30.0, 29.2],
  ["M9", 30.0, 30.8], ["M9", 30.0, 32.4], ["M9", 30.0, 34.0], ["M9", 30.0, 35.6], ["M9", 30.0, 37.2], ["M9", 30.0, 38.8],
  ["M9", 30.0, 61.2], ["M9", 30.0, 62.8], ["M9", 30.0, 64.4], ["M9", 30.0, 66.0], ["M9", 30.0, 67.6], ["M9", 30.0, 69.2],
  ["M9", 30.0, 70.8], ["M9", 30.0, 72.4], ["M9", 30.0, 74.0], ["M9", 30.0, 75.6], ["M9", 30.0, 77.2], ["M9", 30.0, 78.8],
  ["M9", 38.0, 21.2], ["M9", 38.0, 22.8], ["M9", 38.0, 24.4], ["M9", 38.0, 26.0], ["M9", 38.0, 27.6], ["M9", 38.0, 29.2],
  ["M9", 38.0, 30.8], ["M9", 38.0, 32.4], ["M9", 38.0, 34.0], ["M9", 38.0, 35.6], ["M9", 38.0, 37.2], ["M9", 38.0, 38.8],
  ["M9", 38.0, 61.2], ["M9", 38.0, 62.8], ["M9", 38.0, 64.4], ["M9", 38.0, 66.0], ["M9", 38.0, 67.6], ["M9", 38.0, 69.2],
  ["M9", 38.0, 70.8], ["M9", 38.0, 72.4], ["M9", 38.0, 74.0], ["M9", 38.0, 75.6], ["M9", 38.0, 77.2], ["M9", 38.0, 78.8],
  ["M9", 62.0, 21.2], ["M9", 62.0, 22.8], ["M9", 62.0, 24.4], ["M9", 62.0, 26.0], ["M9", 62.0, 27.6], ["M9", 62.0, 29.2],
  ["M9", 62.0, 30.8], ["M9", 62.0, 32.4], ["M9", 62.0, 34.0], ["M9", 62.0, 35.6], ["M9", 62.0, 37.2], ["M9", 62.0, 38.8],
  ["M9", 62.0, 61.2], ["M9", 62.0, 62.8], ["M9", 62.0, 64.4], ["M9", 62.0, 66.0], ["M9", 62.0, 67.6], ["M9", 62.0, 69.2],
  ["M9", 62.0, 70.8], ["M9", 62.0, 72.4], ["M9", 62.0, 74.0], ["M9", 62.0, 75.6], ["M9", 62.0, 77.2], ["M9", 62.0, 78.8],
  ["M9", 70.0, 21.2], ["M9", 70.0, 22.8], ["M9", 70.0, 24.4], ["M9", 70.0, 26.0], ["M9", 70.0, 27.6], ["M9", 70.0, 29.2],
  ["M9", 70.0, 30.8], ["M9", 70.0, 32.4], ["M9", 70.0, 34.0], ["M9", 70.0, 35.6], ["M9", 70.0, 37.2], ["M9", 70.0, 38.8],
  ["M9", 70.0, 61.2], ["M9", 70.0, 62.8], ["M9", 70.0, 64.4], ["M9", 70.0, 66.0], ["M9", 70.0, 67.6], ["M9", 70.0, 69.2],
  ["M9", 70.0, 70.8], ["M9", 70.0, 72.4], ["M9", 70.0, 74.0], ["M9", 70.0, 75.6], ["M9", 70.0, 77.2], ["M9", 70.0, 78.8],
  ["M9", 78.0, 21.2], ["M9", 78.0, 22.8], ["M9", 78.0, 24.4], ["M9", 78.0, 26.0], ["M9", 78.0, 27.6], ["M9", 78.0, 29.2],
  ["M9", 78.0, 30.8], ["M9", 78.0, 32.4], ["M9", 78.0, 34.0], ["M9", 78.0, 35.6], ["M9", 78.0, 37.2], ["M9", 78.0, 38.8],
  ["M9", 78.0, 61.2], ["M9", 78.0, 62.8], ["M9", 78.0, 64.4], ["M9", 78.0, 66.0], ["M9", 78.0, 67.6], ["M9", 78.0, 69.2],
  ["M9", 78.0, 70.8], ["M9", 78.0, 72.4], ["M9", 78.0, 74.0], ["M9", 78.0, 75.6], ["M9", 78.0, 77.2], ["M9", 78.0, 78.8],
  ["M9", 102.0, 21.2], ["M9", 102.0, 22.8], ["M9", 102.0, 24.4], ["M9", 102.0, 26.0], ["M9", 102.0, 27.6], ["M9", 102.0, 29.2],
  ["M9", 102.0, 30.8], ["M9", 102.0, 32.4], ["M9", 102.0, 34.0], ["M9", 102.0, 35.6], ["M9", 102.0, 37.2], ["M9", 102.0, 38.8],
  ["M9", 102.0, 61.2], ["M9", 102.0, 62.8], ["M9", 102.0, 64.4], ["M9", 102.0, 66.0], ["M9", 102.0, 67.6], ["M9", 102.0, 69.2],
  ["M9", 102.0, 70.8], ["M9", 102.0, 72.4], ["M9", 102.0, 74.0], ["M9", 102.0, 75.6], ["M9", 102.0, 77.2], ["M9", 102.0, 78.8],
  ["M9", 110.0, 21.2], ["M9", 110.0, 22.8], ["M9", 110.0, 24.4], ["M9", 110.0, 26.0], ["M9", 110.0, 27.6], ["M9", 110.0, 29.2],
  ["M9", 110.0, 30.8], ["M9", 110.0, 32.4], ["M9", 110.0, 34.0], ["M9", 110.0, 35.6], ["M9", 110.0, 37.2], ["M9", 110.0, 38.8],
  ["M9", 110.0, 61.2], ["M9", 110.0, 62.8], ["M9", 110.0, 64.4], ["M9", 110.0, 66.0], ["M9", 110.0, 67.6], ["M9", 110.0, 69.2],
  ["M9", 110.0, 70.8], ["M9", 110.0, 72.4], ["M9", 110.0, 74.0], ["M9", 110.0, 75.6], ["M9", 110.0, 77.2], ["M9", 110.0, 78.8],
  ["M9", 118.0, 21.2], ["M9", 118.0, 22.8], ["M9", 118.0, 24.4], ["M9", 118.0, 26.0], ["M9", 118.0, 27.6], ["M9", 118.0, 29.2],
  ["M9", 118.0, 30.8], ["M9", 118.0, 32.4], ["M9", 118.0, 34.0], ["M9", 118.0, 35.6], ["M9", 118.0, 37.2], ["M9", 118.0, 38.8],
  ["M9", 118.0, 61.2], ["M9", 118.0, 62.8], ["M9", 118.0, 64.4], ["M9", 118.0, 66.0], ["M9", 118.0, 67.6], ["M9", 118.0, 69.2],
  ["M9", 118.0, 70.8], ["M9", 118.0, 72.4], ["M9", 118.0, 74.0], ["M9", 118.0, 75.6], ["M9", 118.0, 77.2], ["M9", 118.0, 78.8]
]
