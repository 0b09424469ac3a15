`timescale 1ns/1ps

module full_load_trace;

  corinna_zc_tb bench ();

  // TRACE OF THE DESIGN'S NETS
  // The bench prints every AXI transfer for any plusarg that begins with "trace", so the file is named by
  // +dump_file.
  string dump_file;

  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file))
      $fatal(1, "full_load_trace: no +dump_file given");
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);
  end

  // CORE EDGES
  // Each rising edge is printed at the falling edge after it, so that its line follows every message that the
  // bench printed at that edge. A window that ends at a FIGURE line ends at the next EDGE line.
  realtime rise_ns;

  always @(posedge bench.core_clk)
    rise_ns = $realtime;

  always @(negedge bench.core_clk)
    $display("EDGE %0.3f", rise_ns);

endmodule
