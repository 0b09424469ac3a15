`timescale 1ns/1ps

module power_trace;

  corinna_zc_tb bench ();

  // The whole run is dumped at the design's own level, and the windows are cut from it afterwards.
  string trace_file;

  initial begin
    if (!$value$plusargs("trace_file=%s", trace_file))
      $fatal(1, "power_trace: no +trace_file given");
    $dumpfile(trace_file);
    $dumpvars(1, bench.dut);
  end

endmodule
