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
