module clock_reset_unit (
  input  logic       pll_hi,
  input  logic       pll_lo,
  input  logic       adc_clk,
  input  logic       ring_clk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       core_rst_n,
  input  logic       adc_rst_n,
  input  logic       ring_rst_n,
  input  logic       narrow_request,
  output logic       core_clk,
  output logic       adc_clock,
  output logic       ring_clock,
  output logic       pll_hi_clock,
  output logic       core_reset_n,
  output logic       adc_reset_n,
  output logic       ring_reset_n,
  output logic       pll_hi_reset_n,
  output logic       narrow_selected,
  output logic       narrow_enabled,
  output logic [7:0] dead_time,
  output logic       dead_time_valid
);

  logic pll_lo_clock;
  logic functional_clock;
  logic lo_enable;
  logic [7:0] dead_time_held;
  logic dead_toggle;
  logic dead_toggle_seen;
  logic dead_toggle_previous;

  // register clocks of the pll pair
  clock_mux u_pll_hi_test_mux (
    .clock_0 (pll_hi),
    .clock_1 (scan_clk),
    .select  (test_mode),
    .clock   (pll_hi_clock)
  );

  clock_mux u_pll_lo_test_mux (
    .clock_0 (pll_lo),
    .clock_1 (scan_clk),
    .select  (test_mode),
    .clock   (pll_lo_clock)
  );

  glitch_free_mux u_glitch_free_mux (
    .pll_hi         (pll_hi),
    .pll_lo         (pll_lo),
    .pll_hi_clock   (pll_hi_clock),
    .pll_lo_clock   (pll_lo_clock),
    .test_mode      (test_mode),
    .narrow_request (narrow_request),
    .core_rst_n     (core_rst_n),
    .pll_hi_reset_n (pll_hi_reset_n),
    .clock          (functional_clock),
    .lo_enable      (lo_enable),
    .dead_time      (dead_time_held),
    .dead_toggle    (dead_toggle)
  );

  // tree roots
  clock_mux u_core_test_mux (
    .clock_0 (functional_clock),
    .clock_1 (scan_clk),
    .select  (test_mode),
    .clock   (core_clk)
  );

  clock_mux u_adc_test_mux (
    .clock_0 (adc_clk),
    .clock_1 (scan_clk),
    .select  (test_mode),
    .clock   (adc_clock)
  );

  clock_mux u_ring_test_mux (
    .clock_0 (ring_clk),
    .clock_1 (scan_clk),
    .select  (test_mode),
    .clock   (ring_clock)
  );

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_n_pin (core_rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  reset_sync u_adc_reset_sync (
    .clock       (adc_clock),
    .reset_n_pin (adc_rst_n),
    .test_mode   (test_mode),
    .reset_n     (adc_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clock       (ring_clock),
    .reset_n_pin (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n     (ring_reset_n)
  );

  reset_sync u_pll_hi_reset_sync (
    .clock       (pll_hi_clock),
    .reset_n_pin (core_rst_n),
    .test_mode   (test_mode),
    .reset_n     (pll_hi_reset_n)
  );

  // pll_lo enable, raw for the timescale
  assign narrow_enabled = lo_enable;

  // selected source into the core
  sync_bits u_narrow_sync (
    .clock   (core_clk),
    .reset_n (core_reset_n),
    .d       (lo_enable),
    .q       (narrow_selected)
  );

  // dead time into the core, held while its toggle crosses
  sync_bits u_dead_sync (
    .clock   (core_clk),
    .reset_n (core_reset_n),
    .d       (dead_toggle),
    .q       (dead_toggle_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      dead_toggle_previous <= 1'b0;
      dead_time <= '0;
      dead_time_valid <= 1'b0;
    end else begin
      dead_toggle_previous <= dead_toggle_seen;
      dead_time_valid <= dead_toggle_seen ^ dead_toggle_previous;
      if (dead_toggle_seen ^ dead_toggle_previous) begin
        dead_time <= dead_time_held;
      end
    end
  end

endmodule
