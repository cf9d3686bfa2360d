`timescale 1ps / 1ps

module rate_monitor_tb;

  logic pll_hi_clock = 1'b0;
  logic pll_hi_reset_n = 1'b0;
  logic adc_edge_toggle = 1'b0;
  logic marker_toggle = 1'b0;
  logic start_toggle = 1'b0;
  logic restart_toggle = 1'b0;
  logic rate_check = 1'b0;
  logic expect_narrow = 1'b0;
  logic rate_stable;
  logic [31:0] gap;
  logic [28:0] gap_tens;
  logic gap_toggle;
  logic open_rate_stable;
  logic [31:0] open_gap;
  logic [28:0] open_gap_tens;
  logic open_gap_toggle;

  int errors = 0;
  int gate_closed = 0;
  int compared = 0;
  int restarts = 0;

  adc_rate_monitor dut (
    .pll_hi_clock    (pll_hi_clock),
    .pll_hi_reset_n  (pll_hi_reset_n),
    .test_mode       (1'b0),
    .adc_edge_toggle (adc_edge_toggle),
    .marker_toggle   (marker_toggle),
    .start_toggle    (start_toggle),
    .restart_toggle  (restart_toggle),
    .rate_check      (rate_check),
    .expect_narrow   (expect_narrow),
    .rate_stable     (rate_stable),
    .gap             (gap),
    .gap_tens        (gap_tens),
    .gap_toggle      (gap_toggle)
  );

  // the same monitor with its gate held open
  adc_rate_monitor open_gate (
    .pll_hi_clock    (pll_hi_clock),
    .pll_hi_reset_n  (pll_hi_reset_n),
    .test_mode       (1'b1),
    .adc_edge_toggle (adc_edge_toggle),
    .marker_toggle   (marker_toggle),
    .start_toggle    (start_toggle),
    .restart_toggle  (restart_toggle),
    .rate_check      (rate_check),
    .expect_narrow   (expect_narrow),
    .rate_stable     (open_rate_stable),
    .gap             (open_gap),
    .gap_tens        (open_gap_tens),
    .gap_toggle      (open_gap_toggle)
  );

  always #407 pll_hi_clock = ~pll_hi_clock;

  // converter edges every ten pll_hi cycles, or thirty in narrow mode
  int adc_period = 10;
  int adc_count = 0;

  always @(negedge pll_hi_clock) begin
    adc_count <= (adc_count + 1 >= adc_period) ? 0 : adc_count + 1;
    if (adc_count == 0) begin
      adc_edge_toggle <= ~adc_edge_toggle;
    end
  end

  always @(negedge pll_hi_clock) begin
    if (pll_hi_reset_n === 1'b1) begin
      compared++;
      if (dut.gap_enable === 1'b0) begin
        gate_closed++;
      end
      if ({rate_stable, gap, gap_tens, gap_toggle} !== {open_rate_stable, open_gap, open_gap_tens, open_gap_toggle}) begin
        if (errors < 10) begin
          $error("gated rate monitor differs from the open one at %0t", $time);
        end
        errors++;
      end
    end
  end

  task automatic cycles(input int number);
    repeat (number) @(posedge pll_hi_clock);
  endtask

  // a capture stop, a gap of some length and a restart, as a mode change makes them
  task automatic gap_run(input int gap_cycles);
    @(negedge pll_hi_clock);
    marker_toggle = ~marker_toggle;
    cycles(gap_cycles);
    @(negedge pll_hi_clock);
    restart_toggle = ~restart_toggle;
    restarts++;
    cycles(8);
    if (gap !== open_gap || gap == 32'd0) begin
      $error("gap %0d after a run of %0d cycles", gap, gap_cycles);
      errors++;
    end
  endtask

  initial begin
    cycles(4);
    pll_hi_reset_n = 1'b1;
    cycles(20);

    // markers at every converter edge with capture stopped, then gaps and restarts
    for (int i = 0; i < 40; i++) begin
      @(negedge pll_hi_clock);
      marker_toggle = ~marker_toggle;
      cycles(10);
    end
    gap_run(137);
    gap_run(3);
    rate_check = 1'b1;
    cycles(300);
    rate_check = 1'b0;
    expect_narrow = 1'b1;
    adc_period = 30;
    gap_run(2000);

    // a restart and a reset together, a reset alone, and a restart in the first cycle after it
    @(negedge pll_hi_clock);
    restart_toggle = ~restart_toggle;
    pll_hi_reset_n = 1'b0;
    cycles(3);
    pll_hi_reset_n = 1'b1;
    cycles(10);
    pll_hi_reset_n = 1'b0;
    cycles(3);
    @(negedge pll_hi_clock);
    pll_hi_reset_n = 1'b1;
    restart_toggle = ~restart_toggle;
    cycles(10);
    gap_run(55);

    $display("gap gate: %0d edges compared, %0d with the gate closed, %0d restarts, %0d errors",
             compared, gate_closed, restarts, errors);
    if (gate_closed < compared / 2 || restarts < 4) begin
      $error("too few closed edges or restarts");
      errors++;
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
