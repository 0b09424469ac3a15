// Stencil test and stencil operation of one pixel.
module stencil_update
  import corinna_zc_pkg::*;
(
  input  logic [7:0] stencil,
  input  logic [7:0] reference,
  input  logic [2:0] test_function,
  input  logic [7:0] read_mask,
  input  logic [7:0] write_mask,
  input  logic [2:0] fail_operation,
  input  logic [2:0] depth_fail_operation,
  input  logic [2:0] depth_pass_operation,
  input  logic       any_depth_pass,  // late, from the depth tests
  output logic       stencil_pass,
  output logic [7:0] new_stencil
);

  logic [7:0] masked_reference;
  logic [7:0] masked_stencil;
  logic       less;
  logic       equal;
  logic       greater;
  logic [7:0] increment;
  logic [7:0] decrement;
  logic [7:0] fail_value;
  logic [7:0] depth_fail_value;
  logic [7:0] depth_pass_value;
  logic [7:0] chosen_value;

  // STENCIL TEST
  assign masked_reference = reference & read_mask;
  assign masked_stencil = stencil & read_mask;
  assign less = masked_reference < masked_stencil;
  assign equal = masked_reference == masked_stencil;
  assign greater = ~less & ~equal;

  // Bits 0, 1 and 2 of a function code pass on less, equal and greater.
  assign stencil_pass = (less & test_function[0]) | (equal & test_function[1]) | (greater & test_function[2]);

  // OPERATION RESULTS
  function automatic logic [7:0] operate(
    input logic [2:0] operation,
    input logic [7:0] old_value,
    input logic [7:0] replace_value,
    input logic [7:0] plus_one,
    input logic [7:0] minus_one
  );
    logic [7:0] result;
    case (operation)
      STENCIL_KEEP:      result = old_value;
      STENCIL_ZERO:      result = 8'd0;
      STENCIL_REPLACE:   result = replace_value;
      STENCIL_INCR:      result = (old_value == 8'hff) ? old_value : plus_one;
      STENCIL_DECR:      result = (old_value == 8'h00) ? old_value : minus_one;
      STENCIL_INVERT:    result = ~old_value;
      STENCIL_INCR_WRAP: result = plus_one;
      default:           result = minus_one;
    endcase
    return result;
  endfunction

  assign increment = stencil + 8'd1;
  assign decrement = stencil - 8'd1;
  assign fail_value = operate(fail_operation, stencil, reference, increment, decrement);
  assign depth_fail_value = operate(depth_fail_operation, stencil, reference, increment, decrement);
  assign depth_pass_value = operate(depth_pass_operation, stencil, reference, increment, decrement);

  // OPERATION CHOICE
  always_comb begin
    if (!stencil_pass) begin
      chosen_value = fail_value;
    end else if (any_depth_pass) begin
      chosen_value = depth_pass_value;
    end else begin
      chosen_value = depth_fail_value;
    end
  end

  assign new_stencil = (stencil & ~write_mask) | (chosen_value & write_mask);

endmodule
