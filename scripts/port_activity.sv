// Prints the register files' port enables and lane clock enables once every core cycle.
module port_activity #(
  parameter int LANES = 4
) (
  input logic             clk,
  input logic             scan_en,
  input logic [LANES-1:0] lane_clock_enable,
  input logic [LANES-1:0] record_read,
  input logic [LANES-1:0] record_write,
  input logic [LANES-1:0] overflow_read,
  input logic [LANES-1:0] overflow_write
);

  timeunit 1ns;
  timeprecision 1ps;

  bit               printing;
  realtime          edge_time;
  logic [LANES-1:0] lane_clock;
  logic [LANES-1:0] record_read_seen;
  logic [LANES-1:0] record_write_seen;
  logic [LANES-1:0] overflow_read_seen;
  logic [LANES-1:0] overflow_write_seen;

  initial printing = $test$plusargs("port_activity");

  // SAMPLE AT THE RISING EDGE
  // The values are those before the edge, the ones the register files take at it.
  always @(posedge clk) begin
    edge_time = $realtime;
    lane_clock = lane_clock_enable | {LANES{scan_en}};
    record_read_seen = record_read;
    record_write_seen = record_write;
    overflow_read_seen = overflow_read;
    overflow_write_seen = overflow_write;
  end

  // PRINT AT THE FALLING EDGE
  // A line printed half a cycle late follows every bench message of its own edge, so the log places a marker
  // just before the line of the edge at which the bench printed it.
  always @(negedge clk)
    if (printing)
      $display("PORTS %0.3f %h %h %h %h %h", edge_time, lane_clock, record_read_seen, record_write_seen,
               overflow_read_seen, overflow_write_seen);

endmodule

bind corinna_zc port_activity #(
  .LANES(4)
) u_port_activity (
  .clk              (core_clk),
  .scan_en          (scan_en),
  .lane_clock_enable({g_lane[3].u_lane.clock_enable, g_lane[2].u_lane.clock_enable,
                      g_lane[1].u_lane.clock_enable, g_lane[0].u_lane.clock_enable}),
  .record_read      ({g_lane[3].u_lane.u_record_ram.read_enable, g_lane[2].u_lane.u_record_ram.read_enable,
                      g_lane[1].u_lane.u_record_ram.read_enable, g_lane[0].u_lane.u_record_ram.read_enable}),
  .record_write     ({g_lane[3].u_lane.u_record_ram.write_enable, g_lane[2].u_lane.u_record_ram.write_enable,
                      g_lane[1].u_lane.u_record_ram.write_enable, g_lane[0].u_lane.u_record_ram.write_enable}),
  .overflow_read    ({g_lane[3].u_lane.u_overflow_ram.read_enable, g_lane[2].u_lane.u_overflow_ram.read_enable,
                      g_lane[1].u_lane.u_overflow_ram.read_enable, g_lane[0].u_lane.u_overflow_ram.read_enable}),
  .overflow_write   ({g_lane[3].u_lane.u_overflow_ram.write_enable, g_lane[2].u_lane.u_overflow_ram.write_enable,
                      g_lane[1].u_lane.u_overflow_ram.write_enable, g_lane[0].u_lane.u_overflow_ram.write_enable})
);
