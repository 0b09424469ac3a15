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
  output logic [WIDTH-1:0] out_data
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

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      out_data <= in_data;
    end
  end

endmodule
