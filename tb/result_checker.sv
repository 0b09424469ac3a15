module result_checker (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        blend_valid,
  input  logic [31:0] blend_data,
  output logic        blend_ready
);
  import bench_common::*;
  import reference_model::*;

  random_stream random;
  bit reset_acted = 1'b0;
  bit stalled = 1'b0;
  logic [31:0] stalled_data;
  longint head_number = -1;
  int pause_left = 0;

  initial
    blend_ready = 1'b0;

  // RESET CHECK
  always @(negedge core_rst_n) begin
    #(core_period * 0.05);
    if (!core_rst_n && blend_valid !== 1'b0)
      fail($sformatf("blend_valid is %b just after core_rst_n fell", blend_valid));
  end

  // RESULT CHECK
  always @(posedge core_clk) begin
    bit ready;

    if (random == null)
      random = new(run_seed, 3);

    if (!core_rst_n) begin
      reset_acted = 1'b1;
      stalled = 1'b0;
      head_number = -1;
      if (blend_valid !== 1'b0)
        fail($sformatf("blend_valid is %b during core reset", blend_valid));
    end else if (reset_acted) begin
      if ($isunknown(blend_valid)) begin
        fail("blend_valid unknown");
      end else if (blend_valid) begin
        if (stalled && blend_data !== stalled_data)
          fail($sformatf("blend_data changed from %h to %h while blend_ready was low", stalled_data, blend_data));
        if (model.expected.size() == 0) begin
          fail($sformatf("result %h with none expected", blend_data));
        end else begin
          if (blend_data !== model.expected[0].data)
            fail($sformatf("result %h, expected %h (packet %0d accepted in cycle %0d)", blend_data,
                           model.expected[0].data, model.expected[0].number, model.expected[0].accepted_cycle));
          // The flush is answered when its marker is first offered, whether or not blending takes it.
          if (head_number != model.expected[0].number) begin
            head_number = model.expected[0].number;
            last_latency = int'(core_cycle - model.expected[0].accepted_cycle - 1);
            if (model.expected[0].data[31]) begin
              if (writes_open != 0)
                fail("flush marker offered while a write-back is open");
              model.answer_flush();
            end
          end
          if (blend_ready) begin
            void'(model.expected.pop_front());
            results_taken++;
          end
        end
      end else if (stalled) begin
        fail("blend_valid fell before blend_ready took the result");
      end
      stalled = blend_valid === 1'b1 && !blend_ready;
      stalled_data = blend_data;
    end

    if (pause_left > 0)
      pause_left--;
    else if (random.chance(blend_pause_percent))
      pause_left = random.range(1, blend_pause_cycles);
    ready = pause_left == 0 && !blend_hold_low && random.chance(blend_ready_percent);

    #(core_period * 0.2);
    blend_ready = ready;
  end

endmodule
