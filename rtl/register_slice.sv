// Valid and ready register stage that starts a domain's logic on a flop after a crossing.
module register_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  input  logic             test_enable   // scan_en, opens the data gate in shift
);

  logic holding;

  // The output is masked in the first cycle of reset, before the flop clears.
  assign out_valid = holding & ~reset;
  assign in_ready = ~holding | out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      holding <= 1'b0;
    end else if (in_ready) begin
      holding <= in_valid;
    end
  end

  // The data loads through a leaf gate opened by the handshake, so the slice
  // costs no clock power while idle.
  logic data_clk;

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (in_valid & in_ready),
    .test_enable(test_enable),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
