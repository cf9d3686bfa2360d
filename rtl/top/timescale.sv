module timescale (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic [39:0] time_inc,
  input  logic        time_inc_valid,
  input  logic        narrow_enabled,
  input  logic [7:0]  dead_time,
  input  logic        dead_time_valid,
  input  logic        time_set_valid,
  input  logic [63:0] time_set_value,
  input  logic        time_step_valid,
  input  logic [63:0] time_step_value,
  input  logic        clock_step_valid,
  input  logic [31:0] clock_step_value,
  input  logic        pps_enable,
  output logic [63:0] time_out,
  output logic        pps_out,
  output logic [63:0] time_now
);

  logic narrow_now;
  logic switching;
  logic switch_pending;
  logic [42:0] inc_six;
  logic [46:0] switch_step;
  logic [46:0] switch_major;
  logic switch_major_negative;
  logic switch_minor;
  logic switch_minor_negative;
  logic [46:0] switch_major_term;
  logic [46:0] switch_minor_term;
  logic dead_discard;
  logic [17:0] inc_two;
  logic [19:0] inc_five;
  logic signed [21:0] first_correction;
  logic signed [21:0] lead_correction;
  logic [2:0] lead_steps;
  logic signed [13:0] first_shifted;
  logic signed [13:0] lead_shifted;
  logic [63:0] time_first;
  logic [63:0] time_lead;
  logic signed [9:0] dead_remaining;
  logic signed [8:0] dead_owed;
  logic paying_up;
  logic paying_down;
  logic [2:0] multiple;
  logic [41:0] base_single;
  logic [41:0] base_shifted;
  logic [46:0] base;
  logic base_negative;
  logic set_request;
  logic [63:0] set_value;
  logic [63:0] step_a;
  logic [31:0] step_b;
  logic set_staged;
  logic [31:0] step_low;
  logic step_carry;
  logic [31:0] step_high_a;
  logic step_b_negative;
  logic [31:0] step_high;
  logic set_middle;
  logic set_upper;
  logic set_done;
  logic [31:0] segment_low;
  logic [31:0] segment_middle;
  logic [31:0] segment_upper;
  logic [31:0] segment_middle_delayed;
  logic carry_low;
  logic [32:0] low_sum;
  logic [32:0] middle_sum;
  logic carry_middle;
  logic [31:0] addend_middle;
  logic addend_carry;
  logic [31:0] addend_upper;
  logic second_crossed;
  logic [1:0] pps_enable_stage;
  logic [2:0] pps_remaining;
  logic second_held;
  logic [32:0] first_fraction;
  logic [32:0] lead_fraction;
  logic [1:0] first_carry;
  logic [1:0] lead_carry;
  logic [1:0] correction_carry;
  logic [1:0] correction_carry_before;
  (* keep *) logic first_pulse;
  (* keep *) logic lead_pulse;
  logic pulse_start;
  logic dead_active;
  logic [3:0] adjust_stage;
  logic adjust_event;
  logic adjust_enable;
  logic adjust_clock;

  // narrow_enabled is the pll_lo enable of the glitch-free mux, taken without
  // a synchronizer so that the first edge of the new source already counts in
  // its own mode. this is safe because the enable only rises while core_clk is
  // stopped, half a pll_lo period before the first pll_lo edge, and only falls
  // on a falling edge of pll_lo while pll_lo drives core_clk, well after that
  // source's last rising edge; at every core_clk edge it is settled.
  assign switching = narrow_enabled ^ narrow_now;

  // the dead time is measured after the first new edge, so the switch is
  // applied with three pll_hi periods, the dead time to pll_hi and the middle
  // of the two to four seen to pll_lo, and the difference is paid out once the
  // measured one arrives, one increment per cycle either way
  assign dead_owed = $signed({1'b0, dead_time}) - 9'sd3;
  assign paying_up = (dead_remaining > 10'sd0) & ~set_staged & ~switch_pending;
  assign paying_down = (dead_remaining < 10'sd0) & ~set_staged & ~switch_pending;

  // increment per cycle: one or three TIME_INC, one more or one less while a
  // dead time difference is paid out, and the switch's step on the cycle after
  // its first edge
  always_comb begin
    multiple = narrow_now ? 3'd3 : 3'd1;
    if (paying_up) begin
      multiple = multiple + 3'd1;
    end
    if (paying_down) begin
      multiple = multiple - 3'd1;
    end
  end

  assign base_single = multiple[0] ? {2'b00, time_inc} : 42'd0;
  assign base_shifted = multiple[2] ? {time_inc, 2'b00} : (multiple[1] ? {1'b0, time_inc, 1'b0} : 42'd0);

  // the count runs four edges ahead of time_out and takes the switch on the
  // edge after the first new one, so the step is the new increment, five
  // times the change of increment and the dead time: 16 TIME_INC to pll_lo,
  // -6 to pll_hi
  assign inc_six = {1'b0, time_inc, 2'd0} + {2'd0, time_inc, 1'b0};

  // a set that lands from three edges before the first new edge to one edge
  // after it has overwritten part of the switch, so the step is only the new
  // increment and one change of increment for each edge between the set and
  // the step: 3, 5, 7, 9 or 11 TIME_INC to pll_lo and 1, -1, -3, -5 or -7 to
  // pll_hi. each step is a multiple of TIME_INC and at most one TIME_INC more
  // or less, with at most one of the two negated, so it stays one add.
  always_comb begin
    switch_major = {3'd0, time_inc, 4'd0};
    switch_major_negative = narrow_now;
    switch_minor = 1'b0;
    switch_minor_negative = 1'b0;
    if (narrow_now) begin
      switch_major = {4'd0, inc_six};
    end
    if (set_request) begin
      switch_major = narrow_now ? 47'd0 : {5'd0, time_inc, 2'd0};
      switch_minor = 1'b1;
      switch_minor_negative = ~narrow_now;
    end else if (set_staged) begin
      switch_major = narrow_now ? 47'd0 : {4'd0, inc_six};
      switch_minor = 1'b1;
      switch_minor_negative = 1'b1;
    end else if (set_middle) begin
      switch_major = narrow_now ? {5'd0, time_inc, 2'd0} : {4'd0, inc_six};
      switch_minor = 1'b1;
    end else if (set_upper) begin
      switch_major = narrow_now ? {4'd0, inc_six} : {4'd0, time_inc, 3'd0};
      switch_minor = 1'b1;
    end else if (set_done) begin
      switch_major = narrow_now ? {4'd0, time_inc, 3'd0} : {3'd0, inc_six, 1'b0};
      switch_minor = 1'b1;
      switch_minor_negative = ~narrow_now;
    end
    if (set_request | set_staged) begin
      switch_major_negative = 1'b0;
    end
  end

  assign switch_major_term = {47{switch_major_negative}} ^ switch_major;
  assign switch_minor_term = {47{switch_minor_negative}} ^ (switch_minor ? {7'd0, time_inc} : 47'd0);

  // the increment, its switch step and the set and step pipeline change only
  // after one of these events, and addend_upper, the last of them, four edges
  // after it. the reset fills the stages, so the first edges after it load too.
  assign adjust_event = time_set_valid | set_request | set_staged | set_middle | set_upper | set_done
                      | time_step_valid | clock_step_valid | time_inc_valid
                      | switch_pending | dead_time_valid | dead_active;
  assign adjust_enable = ~core_reset_n | adjust_event | (adjust_stage != 4'd0);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      adjust_stage <= '1;
      dead_active <= 1'b0;
    end else begin
      adjust_stage <= {adjust_stage[2:0], adjust_event};
      dead_active <= dead_remaining != 10'sd0;
    end
  end

  clock_gate u_adjust_gate (
    .clock       (core_clk),
    .enable      (adjust_enable),
    .test_enable (test_mode),
    .gated_clock (adjust_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      narrow_now <= 1'b0;
      switch_pending <= 1'b0;
      dead_discard <= 1'b0;
      dead_remaining <= '0;
    end else begin
      narrow_now <= narrow_enabled;
      switch_pending <= switching;

      // the dead time of a switch that a set has overwritten is dropped
      if (dead_time_valid) begin
        dead_discard <= 1'b0;
      end else if (switching) begin
        dead_discard <= set_staged | set_middle | set_upper | set_done;
      end else if (set_staged) begin
        dead_discard <= 1'b1;
      end

      if (set_staged) begin
        dead_remaining <= '0;
      end else if (dead_time_valid & ~dead_discard) begin
        dead_remaining <= dead_remaining + {dead_owed[8], dead_owed};
      end else if (paying_up) begin
        dead_remaining <= dead_remaining - 10'sd1;
      end else if (paying_down) begin
        dead_remaining <= dead_remaining + 10'sd1;
      end
    end
  end

  always_ff @(posedge adjust_clock) begin
    if (!core_reset_n) begin
      switch_step <= '0;
    end else begin
      switch_step <= switch_major_term + switch_minor_term + {46'd0, switch_major_negative | switch_minor_negative};
    end
  end

  // the base feeds the count, so it stays on the free tree as well
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      base <= '0;
    end else if (adjust_enable) begin
      if (switch_pending) begin
        base <= switch_step;
      end else begin
        base <= {5'd0, base_single + base_shifted};
      end
    end
  end

  // correction of time_out while the step is on its way, in 2^-40 s: on the
  // first new edge the change of increment and the dead time, five TIME_INC to
  // pll_lo and one to pll_hi, then two more or two less each edge, for five edges
  assign inc_two = {1'b0, time_inc[39:24], 1'b0};
  assign inc_five = {2'd0, time_inc[39:24], 2'd0} + {4'd0, time_inc[39:24]};

  // from the edge at which time_out shows a set the correction starts again
  // from zero, since the count then lags only by the changes of increment
  // since the set
  always_ff @(posedge core_clk) begin
    if (adjust_enable) begin
      if (set_upper) begin
        first_correction <= '0;
      end else if (narrow_now) begin
        first_correction <= $signed({6'd0, time_inc[39:24]});
      end else begin
        first_correction <= $signed({2'd0, inc_five});
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lead_correction <= '0;
      lead_steps <= '0;
    end else if (switching) begin
      if (set_upper) begin
        lead_correction <= '0;
      end else if (narrow_now) begin
        lead_correction <= first_correction - $signed({4'd0, inc_two});
      end else begin
        lead_correction <= first_correction + $signed({4'd0, inc_two});
      end
      lead_steps <= 3'd4;
    end else if (lead_steps > 3'd1) begin
      if (set_upper) begin
        lead_correction <= '0;
      end else if (narrow_now) begin
        lead_correction <= lead_correction + $signed({4'd0, inc_two});
      end else begin
        lead_correction <= lead_correction - $signed({4'd0, inc_two});
      end
      lead_steps <= lead_steps - 3'd1;
    end else begin
      lead_correction <= '0;
      lead_steps <= '0;
    end
  end

  // both sums are formed and the enable picks one, so that it only drives a select
  assign first_shifted = first_correction[21:8];
  assign lead_shifted = lead_correction[21:8];
  assign time_first = time_now + {{50{first_shifted[13]}}, first_shifted};
  assign time_lead = time_now + {{50{lead_shifted[13]}}, lead_shifted};

  // requests; the set value is held once and read by each segment in turn, so
  // sets must come at least four cycles apart, which ring writes always do
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      set_request <= 1'b0;
      set_staged <= 1'b0;
    end else begin
      set_request <= time_set_valid;
      set_staged <= set_request;
    end
  end

  always_ff @(posedge adjust_clock) begin
    if (!core_reset_n) begin
      set_value <= '0;
    end else if (time_set_valid) begin
      set_value <= time_set_value;
    end
  end

  // the step and addend pipeline stays on the free tree, with the gate's
  // enable, because its adders and those of the count take a whole cycle and
  // a launch from behind the gate comes too late for them
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      step_a <= '0;
      step_b <= '0;
      step_low <= '0;
      step_carry <= 1'b0;
      step_high_a <= '0;
      step_b_negative <= 1'b0;
    end else if (adjust_enable) begin
      step_a <= time_step_valid ? time_step_value : 64'd0;
      step_b <= clock_step_valid ? clock_step_value : 32'd0;

      {step_carry, step_low} <= {1'b0, step_a[31:0]} + {1'b0, step_b};
      step_high_a <= step_a[63:32];
      step_b_negative <= step_b[31];
    end
  end

  // 96-bit count in three segments, each a cycle behind the one below; a set
  // loads each segment in turn, and what the lower segments carry into it from
  // the set's cycle is dropped there. a negative base reaches the upper
  // segment as its sign, added with the carry of the middle addend.
  assign low_sum = {1'b0, segment_low} + {1'b0, base[31:0]};
  assign middle_sum = {1'b0, segment_middle} + {1'b0, addend_middle} + {32'd0, carry_low};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      addend_middle <= '0;
      addend_carry <= 1'b0;
      base_negative <= 1'b0;
      step_high <= '0;
      addend_upper <= '0;
    end else if (adjust_enable) begin
      {addend_carry, addend_middle} <= {1'b0, {17{base[46]}}, base[46:32]} + {1'b0, step_low};
      base_negative <= base[46];
      step_high <= step_high_a + {32{step_b_negative}} + {31'd0, step_carry};
      addend_upper <= step_high + {{31{base_negative & ~addend_carry}}, base_negative ^ addend_carry};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      segment_low <= '0;
      carry_low <= 1'b0;
      set_middle <= 1'b0;
      segment_middle <= '0;
      carry_middle <= 1'b0;
      set_upper <= 1'b0;
      set_done <= 1'b0;
      segment_upper <= '0;
      segment_middle_delayed <= '0;
    end else begin
      if (set_staged) begin
        segment_low <= '0;
      end else begin
        segment_low <= low_sum[31:0];
      end
      carry_low <= low_sum[32];
      set_middle <= set_staged;

      if (set_middle) begin
        segment_middle <= set_value[31:0];
      end else begin
        segment_middle <= middle_sum[31:0];
      end
      carry_middle <= middle_sum[32];
      set_upper <= set_middle;
      set_done <= set_upper;

      if (set_upper) begin
        segment_upper <= set_value[63:32];
      end else begin
        segment_upper <= segment_upper + addend_upper + {31'd0, carry_middle};
      end
      segment_middle_delayed <= segment_middle;
    end
  end

  assign time_now = {segment_upper, segment_middle_delayed};

  // while a switch is on its way time_out is the count plus a correction,
  // which can carry into the seconds field or borrow from it, so time_out's
  // new second can come up to six edges away from the count's crossing. the
  // pulse follows time_out: it starts at a crossing with the correction's
  // carry unchanged, or where that carry rises by one and the count's seconds
  // field stays. the carry is 0 for a borrow, 1 for none (always, outside a
  // switch) and 2 for a carry.
  assign first_fraction = {1'b0, time_now[31:0]} + {1'b0, {18{first_shifted[13]}}, first_shifted};
  assign lead_fraction = {1'b0, time_now[31:0]} + {1'b0, {18{lead_shifted[13]}}, lead_shifted};
  assign first_carry = {1'b0, first_fraction[32]} + {1'b0, ~first_shifted[13]};
  assign lead_carry = {1'b0, lead_fraction[32]} + {1'b0, ~lead_shifted[13]};
  assign correction_carry = switching ? first_carry : lead_carry;

  // the pll_lo enable arrives late in the cycle, so it picks between the two
  // finished decisions rather than feeding the compares; both are kept, or
  // synthesis shares the carry selection and puts the enable first again
  assign first_pulse = (second_crossed & (first_carry == correction_carry_before))
                     | (second_held & (first_carry == correction_carry_before + 2'd1));
  assign lead_pulse = (second_crossed & (lead_carry == correction_carry_before))
                    | (second_held & (lead_carry == correction_carry_before + 2'd1));
  assign pulse_start = switching ? first_pulse : lead_pulse;

  // PPS three cycles after the count's seconds field increments. The enable
  // is taken in the cycle of that increment, at the low segment, and carried
  // down the carry pipeline to the crossing flag two cycles later.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pps_enable_stage <= '0;
      second_crossed <= 1'b0;
      second_held <= 1'b0;
      correction_carry_before <= 2'd1;
      pps_remaining <= '0;
      pps_out <= 1'b0;
      time_out <= '0;
    end else begin
      pps_enable_stage <= {pps_enable_stage[0], pps_enable};
      second_crossed <= pps_enable_stage[1] & ~set_upper & carry_middle & (addend_upper == 32'd0);
      second_held <= pps_enable_stage[1] & ~set_upper & (addend_upper == {32{carry_middle}});
      correction_carry_before <= correction_carry;
      if (switching) begin
        time_out <= time_first;
      end else begin
        time_out <= time_lead;
      end
      if (pulse_start) begin
        pps_out <= 1'b1;
        pps_remaining <= 3'd7;
      end else if (pps_remaining != 3'd0) begin
        pps_remaining <= pps_remaining - 3'd1;
      end else begin
        pps_out <= 1'b0;
      end
    end
  end

endmodule
