`timescale 1ps / 100fs

module glitch_free_mux_tb;

  localparam real HI_PERIOD = 814.6;
  localparam real LO_PERIOD = 3.0 * HI_PERIOD;
  localparam real MIN_PHASE = HI_PERIOD / 2.0 - 0.05;
  localparam real TIME_LSB = 1.0e12 / 4294967296.0 / HI_PERIOD;
  localparam logic [39:0] TIME_INC = 40'h3_7fa8_d65b;
  localparam int SWITCHES = 8;
  localparam int SWEEP_STEPS = 32;
  localparam real SWEEP_STEP = 301.3;
  localparam real SWEEP_RELATIONS [4] = '{80.0, 300.0, 566.7, 740.0};

  logic pll_hi = 1'b0;
  logic pll_lo = 1'b0;
  logic adc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic core_rst_n = 1'b0;
  logic adc_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic narrow_wanted = 1'b0;
  logic narrow_request;
  logic core_clk;
  logic adc_clock;
  logic ring_clock;
  logic pll_hi_clock;
  logic core_reset_n;
  logic adc_reset_n;
  logic ring_reset_n;
  logic pll_hi_reset_n;
  logic narrow_selected;
  logic narrow_enabled;
  logic [7:0] dead_time;
  logic dead_time_valid;
  logic [63:0] time_out;
  logic pps_out;
  logic [63:0] time_now;

  int errors = 0;
  int seed = 1;
  real lo_phase;
  int phase_tenths;
  real last_rise = -1.0;
  real last_fall = -1.0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  bit watch_phases = 1'b0;
  int short_phases = 0;
  real sweep_shortest = 1.0e9;
  bit watch_unknown = 1'b0;
  int reset_edges = 0;
  int lo_dead_seen [2:4] = '{0, 0, 0};

  clock_reset_unit dut (
    .pll_hi          (pll_hi),
    .pll_lo          (pll_lo),
    .adc_clk         (adc_clk),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .adc_rst_n       (adc_rst_n),
    .ring_rst_n      (ring_rst_n),
    .narrow_request  (narrow_request),
    .core_clk        (core_clk),
    .adc_clock       (adc_clock),
    .ring_clock      (ring_clock),
    .pll_hi_clock    (pll_hi_clock),
    .core_reset_n    (core_reset_n),
    .adc_reset_n     (adc_reset_n),
    .ring_reset_n    (ring_reset_n),
    .pll_hi_reset_n  (pll_hi_reset_n),
    .narrow_selected (narrow_selected),
    .narrow_enabled  (narrow_enabled),
    .dead_time       (dead_time),
    .dead_time_valid (dead_time_valid)
  );

  timescale u_timescale (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .test_mode        (1'b0),
    .time_inc         (TIME_INC),
    .time_inc_valid   (1'b0),
    .narrow_enabled   (narrow_enabled),
    .dead_time        (dead_time),
    .dead_time_valid  (dead_time_valid),
    .time_set_valid   (1'b0),
    .time_set_value   (64'd0),
    .time_step_valid  (1'b0),
    .time_step_value  (64'd0),
    .clock_step_valid (1'b0),
    .clock_step_value (32'd0),
    .pps_enable       (1'b0),
    .time_out         (time_out),
    .pps_out          (pps_out),
    .time_now         (time_now)
  );

  // the request comes from a register of the core, unknown until the core reset
  bit request_stuck = 1'b0;

  always @(posedge core_clk) begin
    if (core_reset_n === 1'b0 && !request_stuck) begin
      narrow_request <= 1'b0;
    end else begin
      narrow_request <= narrow_wanted;
    end
  end

  // sources from one VCO, pll_lo at a random phase. a lo_target moves the next
  // falling edge of pll_lo to that delay after a falling edge of pll_hi, by a
  // longer low phase
  real lo_target = -1.0;

  initial begin
    forever #(HI_PERIOD / 2.0) pll_hi = ~pll_hi;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    lo_phase = real'($urandom(seed) % 24438) / 10.0;
    if ($value$plusargs("phase=%d", phase_tenths)) begin
      lo_phase = real'(phase_tenths) / 10.0;
    end
    $display("pll_lo phase %.1f ps", lo_phase);
    #(lo_phase);
    forever begin
      #(LO_PERIOD / 2.0) pll_lo = ~pll_lo;
      if (!pll_lo && lo_target >= 0.0) begin
        #(HI_PERIOD - (($realtime - lo_target) - HI_PERIOD * $floor(($realtime - lo_target) / HI_PERIOD)));
        lo_target = -1.0;
      end
    end
  end

  bit functional_clocks = 1'b1;
  always #4073 adc_clk = functional_clocks ? ~adc_clk : adc_clk;
  always #10000 ring_clk = functional_clocks ? ~ring_clk : ring_clk;
  always #5000 scan_clk = ~scan_clk;

  // no phase of the output shorter than the high phase of pll_hi
  always @(core_clk) begin
    if (watch_unknown && $isunknown(core_clk)) begin
      $error("core_clk unknown at %t", $realtime);
      errors++;
    end
    if (core_clk === 1'b1) begin
      if (last_fall >= 0.0 && watch_phases) begin
        if ($realtime - last_fall < shortest_low) begin
          shortest_low = $realtime - last_fall;
        end
        if ($realtime - last_fall < MIN_PHASE) begin
          $error("low phase of %.1f ps at %t", $realtime - last_fall, $realtime);
          errors++;
          short_phases++;
        end
        if ($realtime - last_fall < sweep_shortest) begin
          sweep_shortest = $realtime - last_fall;
        end
      end
      last_rise = $realtime;
    end else if (core_clk === 1'b0) begin
      if (last_rise >= 0.0 && watch_phases) begin
        if ($realtime - last_rise < shortest_high) begin
          shortest_high = $realtime - last_rise;
        end
        if ($realtime - last_rise < MIN_PHASE) begin
          $error("high phase of %.1f ps at %t", $realtime - last_rise, $realtime);
          errors++;
          short_phases++;
        end
        if ($realtime - last_rise < sweep_shortest) begin
          sweep_shortest = $realtime - last_rise;
        end
      end
      last_fall = $realtime;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_edges++;
    end
  end

  // timescale against real time, in pll_hi periods: time_out shows the time
  // of the edge at which it changes
  real edge_time [$];
  real reference_time;
  real reference_count;
  real error_now;
  real worst_settled = 0.0;
  real worst_wide = 0.0;
  real worst_transient = 0.0;
  bit reference_taken = 1'b0;
  int settled = 0;
  logic narrow_last = 1'b0;

  function automatic real count_in_periods(input logic [63:0] value);
    return (real'(value[63:32]) * 4294967296.0 + real'(value[31:0])) * 4294967296.0 / real'(TIME_INC);
  endfunction

  always @(posedge core_clk) begin
    if (core_reset_n === 1'b1 && !test_mode) begin
      edge_time.push_back($realtime);
      if (edge_time.size() > 3) begin
        void'(edge_time.pop_front());
      end
      #1;
      // a switch starts with the first long core period, before the selection is seen
      if (narrow_selected !== narrow_last || dead_time_valid
          || (edge_time.size() == 3 && edge_time[2] - edge_time[1] - (edge_time[1] - edge_time[0]) > 1.0)) begin
        settled = 0;
      end else if (settled < 1000) begin
        settled++;
      end
      narrow_last = narrow_selected;
      if (edge_time.size() == 3) begin
        if (!reference_taken && settled > 20) begin
          reference_taken = 1'b1;
          reference_time = edge_time[2];
          reference_count = count_in_periods(time_out);
        end else if (reference_taken) begin
          error_now = (count_in_periods(time_out) - reference_count) - (edge_time[2] - reference_time) / HI_PERIOD;
          if (settled > 40) begin
            if (error_now > worst_settled || -error_now > worst_settled) begin
              worst_settled = (error_now < 0.0) ? -error_now : error_now;
            end
            if (!narrow_selected && (error_now > worst_wide || -error_now > worst_wide)) begin
              worst_wide = (error_now < 0.0) ? -error_now : error_now;
            end
          end else if (error_now > worst_transient || -error_now > worst_transient) begin
            worst_transient = (error_now < 0.0) ? -error_now : error_now;
          end
        end
      end
    end
  end

  // mux enables and the overlap record
  wire hi_enabled = dut.u_glitch_free_mux.hi_enable;
  wire lo_enabled = dut.u_glitch_free_mux.lo_enable;
  wire lo_first = dut.u_glitch_free_mux.u_lo_sync.stage[0];
  bit powered_up = 1'b0;
  int overlaps = 0;
  real overlap_start = -1.0;
  real longest_overlap = 0.0;

  // core reset asserted at one point of a switch to pll_lo, timed from the core_clk
  // edge that takes the request; the mux must end on pll_hi with the reset held
  int sweep_before = 0;
  int sweep_dead = 0;
  int sweep_taken = 0;
  int sweep_after = 0;
  int sweep_failed = 0;

  task automatic reset_during_switch(input real relation, input real offset);
    int overlaps_before;
    int short_before;
    int edges;
    overlaps_before = overlaps;
    short_before = short_phases;
    @(posedge core_clk);
    narrow_wanted = 1'b1;
    #(offset);
    core_rst_n = 1'b0;
    if (hi_enabled === 1'b1) begin
      sweep_before++;
    end else if (lo_enabled === 1'b1) begin
      sweep_after++;
    end else begin
      sweep_dead++;
      if (lo_first === 1'b1) begin
        sweep_taken++;
      end
    end
    narrow_wanted = 1'b0;

    // reset held, last ten pll_hi periods counted
    #(40.0 * HI_PERIOD);
    edges = 0;
    fork
      begin
        #(10.0 * HI_PERIOD);
      end
      forever begin
        @(posedge core_clk);
        edges++;
      end
    join_any
    disable fork;
    if (hi_enabled !== 1'b1 || lo_enabled !== 1'b0 || edges < 9) begin
      $error("reset %.1f ps into a switch: enables %b%b and %0d core_clk edges in ten pll_hi periods at the end",
             offset, hi_enabled, lo_enabled, edges);
      errors++;
    end
    if (overlaps != overlaps_before || short_phases != short_before || hi_enabled !== 1'b1 || lo_enabled !== 1'b0
        || edges < 9) begin
      $display("reset %.1f ps into a switch, pll_lo %.1f ps after pll_hi: %0d overlaps, %0d short phases",
               offset, relation, overlaps - overlaps_before, short_phases - short_before);
      sweep_failed++;
    end

    core_rst_n = 1'b1;
    wait (core_reset_n === 1'b1);
    wait_core(20);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic switch_to(input logic narrow);
    bit dead_seen;
    int waited;
    dead_seen = 1'b0;
    waited = 0;
    @(posedge core_clk);
    narrow_wanted = narrow;
    while (waited < 1000) begin
      @(posedge core_clk);
      waited++;
      if (dead_time_valid === 1'b1) begin
        dead_seen = 1'b1;
      end
      if (dead_seen && narrow_selected === narrow) begin
        break;
      end
    end
    if (waited == 1000) begin
      $error("switch to narrow=%0d did not finish", narrow);
      errors++;
    end
    $display("%t switched to narrow=%0d, dead time %0d pll_hi cycles", $realtime, narrow, dead_time);

    // dead time range by direction
    if (narrow && dead_time >= 8'd2 && dead_time <= 8'd4) begin
      lo_dead_seen[dead_time]++;
    end else if (narrow || dead_time < 8'd3 || dead_time > 8'd4) begin
      $error("dead time %0d on a switch to narrow=%0d", dead_time, narrow);
      errors++;
    end
  endtask

  initial begin
    // power-up from an unknown state with the core reset asserted
    #20000;
    watch_unknown = 1'b1;
    watch_phases = 1'b1;
    if (reset_edges < 15) begin
      $error("core_clk gave %0d edges during reset", reset_edges);
      errors++;
    end
    core_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_core(50);
    powered_up = 1'b1;
    if (narrow_selected !== 1'b0) begin
      $error("narrow selected after reset");
      errors++;
    end

    // switches both ways at random moments
    for (int i = 0; i < SWITCHES; i++) begin
      switch_to(1'b1);
      wait_core(100 + $urandom % 200);
      switch_to(1'b0);
      wait_core(100 + $urandom % 200);
    end
    // limits of the specification, Timescale and PPS: one pll_hi period
    // outside a switch, and a dead time differing from three by at most one
    // period until it is paid out. each time_out is cut to 2^-32 s, and the
    // correction on the way is cut again.
    $display("timescale error: settled %.2f, in wide mode %.2f, transient %.2f pll_hi periods",
             worst_settled, worst_wide, worst_transient);
    if (worst_settled > 1.0 + TIME_LSB) begin
      $error("timescale off by %.2f pll_hi periods after a switch", worst_settled);
      errors++;
    end
    if (worst_transient > 2.0 + 2.0 * TIME_LSB) begin
      $error("timescale off by %.2f pll_hi periods during a switch", worst_transient);
      errors++;
    end

    // wide mode runs on whole pll_hi periods, so any error beyond the
    // resolution is a period lost or gained over the round trips
    if (worst_wide > 0.6) begin
      $error("timescale drifts by %.2f pll_hi periods over switches", worst_wide);
      errors++;
    end
    if (!reference_taken) begin
      $error("timescale never compared");
      errors++;
    end
    $display("dead times to pll_lo: %0d of 2, %0d of 3, %0d of 4", lo_dead_seen[2], lo_dead_seen[3], lo_dead_seen[4]);
    if (lo_dead_seen[2] == 0 || lo_dead_seen[3] == 0 || lo_dead_seen[4] == 0) begin
      $error("switches to pll_lo missed a dead time");
      errors++;
    end

    // a core reset in narrow mode returns to pll_hi and keeps the clock running,
    // even with the request still at narrow
    switch_to(1'b1);
    wait_core(50);
    reset_edges = 0;
    request_stuck = 1'b1;
    core_rst_n = 1'b0;
    #40000;
    if (reset_edges < 40) begin
      $error("core_clk gave %0d edges during a narrow-mode reset", reset_edges);
      errors++;
    end
    if (narrow_selected !== 1'b0) begin
      $error("core reset did not return to pll_hi");
      errors++;
    end
    request_stuck = 1'b0;
    narrow_wanted = 1'b0;
    core_rst_n = 1'b1;
    wait_core(20);

    // core reset swept through a switch to pll_lo, from before the pll_hi enable
    // falls to after the pll_lo enable rises, at four phases of pll_lo
    sweep_shortest = 1.0e9;
    foreach (SWEEP_RELATIONS[i]) begin
      int first_before;
      int first_taken;
      int first_after;
      first_before = sweep_before;
      first_taken = sweep_taken;
      first_after = sweep_after;
      lo_target = SWEEP_RELATIONS[i];
      wait (lo_target < 0.0);
      wait_core(4);
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        reset_during_switch(SWEEP_RELATIONS[i], 13.7 + step * SWEEP_STEP);
      end
      if (sweep_before == first_before || sweep_taken == first_taken || sweep_after == first_after) begin
        $error("reset sweep with pll_lo %.1f ps after pll_hi missed part of the switch", SWEEP_RELATIONS[i]);
        errors++;
      end
    end
    $display("reset sweep: %0d trials, %0d before the pll_hi enable fell, %0d in the dead time (%0d after the first pll_lo stage took it), %0d after the pll_lo enable rose",
             SWEEP_STEPS * SWEEP_RELATIONS.size(), sweep_before, sweep_dead, sweep_taken, sweep_after);
    $display("reset sweep: %0d trials failed, longest overlap %.1f ps, shortest phase %.1f ps",
             sweep_failed, longest_overlap, sweep_shortest);

    // test mode puts scan_clk on every root
    test_mode = 1'b1;
    watch_phases = 1'b0;
    functional_clocks = 1'b0;
    #1;
    repeat (8) begin
      @(scan_clk);
      #1;
      if (core_clk !== scan_clk || adc_clock !== scan_clk || ring_clock !== scan_clk || pll_hi_clock !== scan_clk) begin
        $error("test mode does not select scan_clk");
        errors++;
      end
    end
    core_rst_n = 1'b0;
    #1;
    if (core_reset_n !== 1'b0) begin
      $error("test mode does not drive the core reset from its pin");
      errors++;
    end

    $display("shortest phases: high %.1f ps, low %.1f ps", shortest_high, shortest_low);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // the two enables are never high together once power-up is over. this block
  // follows the main sequence so that the processes above keep their random seeds
  always @(hi_enabled or lo_enabled) begin
    if (powered_up && hi_enabled === 1'b1 && lo_enabled === 1'b1) begin
      overlap_start = $realtime;
      overlaps++;
      $error("both sources enabled at %t, core_rst_n %b", $realtime, core_rst_n);
      errors++;
    end else if (powered_up && overlap_start >= 0.0) begin
      if ($realtime - overlap_start > longest_overlap) begin
        longest_overlap = $realtime - overlap_start;
      end
      overlap_start = -1.0;
    end
  end

endmodule
