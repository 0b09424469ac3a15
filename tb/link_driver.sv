module link_driver (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         rast_valid,
  output logic [439:0] rast_data,
  input  logic         rast_ready
);
  import bench_common::*;
  import reference_model::*;

  random_stream random;
  bit reset_acted = 1'b0;
  int edges_out_of_reset = 0;
  bit ready_seen = 1'b0;

  initial begin
    rast_valid = 1'b0;
    rast_data = '0;
  end

  // RESET CHECK
  // The ready output is gated by the reset port itself, so it must fall before the next edge.
  always @(negedge core_rst_n) begin
    #(core_period * 0.05);
    if (!core_rst_n && rast_ready !== 1'b0)
      fail($sformatf("rast_ready is %b just after core_rst_n fell", rast_ready));
  end

  // HANDSHAKE AND NEXT PACKET
  always @(posedge core_clk) begin
    bit taken;
    bit offer;

    if (random == null)
      random = new(run_seed, 1);
    taken = 1'b0;

    if (!core_rst_n) begin
      reset_acted = 1'b1;
      edges_out_of_reset = 0;
      ready_seen = 1'b0;
      if (rast_ready !== 1'b0)
        fail($sformatf("rast_ready is %b during core reset", rast_ready));
    end else if (reset_acted) begin
      if ($isunknown(rast_ready))
        fail("rast_ready unknown");

      // rast_ready must rise within four edges of the release, which this edge samples fifth.
      edges_out_of_reset++;
      ready_seen |= rast_ready === 1'b1;
      if (edges_out_of_reset == 5 && !ready_seen)
        fail("rast_ready still low four edges after core_rst_n rose");
      taken = rast_valid && rast_ready === 1'b1;
    end

    if (taken) begin
      if (link_packets.size() == 0) begin
        fail("bench: link handshake with no packet");
      end else begin
        model.accept(link_packets[0], core_cycle);
        void'(link_packets.pop_front());
      end
      link_accepted++;
    end

    offer = rast_valid && !taken;
    if (!offer && link_packets.size() > 0 && !random.chance(link_gap_percent))
      offer = 1'b1;

    #(core_period * 0.2);
    rast_valid = offer && link_packets.size() > 0;
    if (rast_valid)
      rast_data = link_packets[0];
    else if (link_noise)
      rast_data = random.packet();
  end

endmodule
