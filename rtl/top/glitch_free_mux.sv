module glitch_free_mux (
  input  logic       pll_hi,
  input  logic       pll_lo,
  input  logic       pll_hi_clock,
  input  logic       pll_lo_clock,
  input  logic       test_mode,
  input  logic       narrow_request,
  input  logic       core_rst_n,
  input  logic       pll_hi_reset_n,
  output logic       clock,
  output logic       lo_enable,
  output logic [7:0] dead_time,
  output logic       dead_toggle
);

  logic hi_falling_clock;
  logic lo_falling_clock;
  logic hi_request;
  logic hi_enable;
  logic hi_busy;
  logic lo_busy;
  logic hi_reset_n;
  logic lo_armed;
  logic hi_gated;
  logic lo_gated;
  logic lo_seen;
  logic lo_seen_previous;
  logic hi_enable_previous;
  logic [7:0] dead_count;

  // the enable flops run on the falling edge of their source
  assign hi_falling_clock = ~pll_hi_clock;
  assign lo_falling_clock = ~pll_lo_clock;

  // pll_hi is forced by the core reset, so core_clk runs through every core reset.
  // the reset is taken on the pll_hi synchronizer's own edge, so that the request
  // changes a whole pll_hi cycle before that edge samples it and a pll_lo handover
  // that it meets is seen busy there.
  sync_bits u_hi_reset_sync (
    .clock   (hi_falling_clock),
    .reset_n (1'b1),
    .d       (core_rst_n),
    .q       (hi_reset_n)
  );

  assign hi_request = ~narrow_request | ~hi_reset_n;

  // the pll_lo synchronizer's hold is disarmed two pll_lo edges into a core reset
  sync_bits u_lo_reset_sync (
    .clock   (lo_falling_clock),
    .reset_n (1'b1),
    .d       (hi_reset_n),
    .q       (lo_armed)
  );

  // enable synchronizers. a source is requested only while the other's synchronizer
  // is empty, so the forced request to pll_hi waits for a handover already taken
  handover_sync u_hi_sync (
    .clock   (hi_falling_clock),
    .armed   (hi_reset_n),
    .request (hi_request & ~lo_busy),
    .enable  (hi_enable),
    .busy    (hi_busy)
  );

  handover_sync u_lo_sync (
    .clock   (lo_falling_clock),
    .armed   (lo_armed),
    .request (~hi_request & ~hi_busy),
    .enable  (lo_enable),
    .busy    (lo_busy)
  );

  clock_gate u_hi_gate (
    .clock       (pll_hi),
    .enable      (hi_enable),
    .test_enable (test_mode),
    .gated_clock (hi_gated)
  );

  clock_gate u_lo_gate (
    .clock       (pll_lo),
    .enable      (lo_enable),
    .test_enable (test_mode),
    .gated_clock (lo_gated)
  );

  OR2x2_ASAP7_75t_R u_output (
    .A (hi_gated),
    .B (lo_gated),
    .Y (clock)
  );

  // dead time counter on pll_hi
  sync_bits u_lo_seen_sync (
    .clock   (hi_falling_clock),
    .reset_n (pll_hi_reset_n),
    .d       (lo_enable),
    .q       (lo_seen)
  );

  // the dead time is what a switch adds to the new source's period between the
  // last old edge and the first new one. to pll_lo it is the count from the fall
  // of the pll_hi enable to the rise of the pll_lo enable as seen here, less
  // three; to pll_hi the count is zero and the time is three. both are off by the
  // phase of pll_lo within a pll_hi cycle, with opposite signs, so a round trip
  // adds up exactly.
  always_ff @(posedge hi_falling_clock) begin
    if (!pll_hi_reset_n) begin
      lo_seen_previous <= 1'b0;
      hi_enable_previous <= 1'b1;
      dead_count <= '0;
      dead_time <= '0;
      dead_toggle <= 1'b0;
    end else begin
      lo_seen_previous <= lo_seen;
      hi_enable_previous <= hi_enable;

      if (lo_seen & ~lo_seen_previous) begin
        dead_time <= (dead_count > 8'd3) ? dead_count - 8'd3 : 8'd0;
        dead_toggle <= ~dead_toggle;
      end else if (hi_enable & ~hi_enable_previous) begin
        dead_time <= (dead_count < 8'd253) ? dead_count + 8'd3 : 8'd255;
        dead_toggle <= ~dead_toggle;
      end

      if (hi_enable | lo_seen) begin
        dead_count <= '0;
      end else if (dead_count != 8'd255) begin
        dead_count <= dead_count + 8'd1;
      end
    end
  end

  // the two sources are never enabled together once the core is out of
  // reset; from an arbitrary power-up state both may be on until the forced
  // pll_hi request has cleared pll_lo, which the core reset covers
  always_comb begin
    if (core_rst_n === 1'b1) begin
      assert (!(hi_enable === 1'b1 && lo_enable === 1'b1));
    end
  end

endmodule
