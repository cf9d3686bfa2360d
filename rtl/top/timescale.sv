module timescale (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic [39:0] time_inc,
  input  logic        narrow_selected,
  input  logic [7:0]  dead_time,
  input  logic        dead_time_valid,
  input  logic        time_set_valid,
  input  logic [63:0] time_set_value,
  input  logic        time_step_valid,
  input  logic [63:0] time_step_value,
  input  logic        clock_step_valid,
  input  logic [31:0] clock_step_value,
  output logic [63:0] time_out,
  output logic        pps_out,
  output logic [63:0] time_now
);

  logic narrow_previous;
  logic switched;
  logic switch_pending;
  logic [46:0] switch_step;
  logic [8:0] dead_remaining;
  logic [7:0] dead_owed;
  logic paying;
  logic [2:0] multiple;
  logic [41:0] base_single;
  logic [41:0] base_shifted;
  logic [46:0] base;
  logic base_negative;
  logic [17:0] inc_three_upper;
  logic [18:0] first_correction;
  logic [20:0] lead_correction;
  logic lead_negative;
  logic [2:0] lead_steps;
  logic [12:0] correction_magnitude;
  logic correction_negative;
  logic [63:0] correction;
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
  logic [2:0] pps_remaining;

  // time_out shows the count three cycles after it is formed, so the count
  // runs three core periods ahead of time_out. a switch changes that lead by
  // six increments, and the selection is seen two edges after the first edge
  // of the new source, three edges after the count should have taken the new
  // increment. the count takes these twelve increments as one step, and until
  // the step reaches time_out it is corrected by the part already due.
  assign switched = narrow_selected ^ narrow_previous;

  // the dead time arrives a few edges later and is paid out one increment per
  // cycle. a switch to pll_hi has a dead time of three, or four when its two
  // enable synchronizers resolve on different edges, so three go with the
  // switch's step and only the rest is paid out.
  assign dead_owed = narrow_selected ? dead_time : ((dead_time > 8'd3) ? dead_time - 8'd3 : 8'd0);
  assign paying = (dead_remaining != 9'd0) & ~set_staged & ~switch_pending;

  // increment per cycle: one or three TIME_INC, one more while the dead time
  // is paid out, and on the step 15 to pll_lo or -8 to pll_hi
  always_comb begin
    multiple = narrow_selected ? 3'd3 : 3'd1;
    if (paying) begin
      multiple = multiple + 3'd1;
    end
  end

  assign base_single = multiple[0] ? {2'b00, time_inc} : 42'd0;
  assign base_shifted = multiple[2] ? {time_inc, 2'b00} : (multiple[1] ? {1'b0, time_inc, 1'b0} : 42'd0);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      narrow_previous <= 1'b0;
      switch_pending <= 1'b0;
      switch_step <= '0;
      dead_remaining <= '0;
      base <= '0;
    end else begin
      narrow_previous <= narrow_selected;
      switch_pending <= switched;
      if (switched) begin
        switch_step <= (narrow_selected ? {3'd0, time_inc, 4'd0} : 47'd0)
                       - (narrow_selected ? {7'd0, time_inc} : {4'd0, time_inc, 3'd0});
      end

      if (set_staged) begin
        dead_remaining <= '0;
      end else begin
        dead_remaining <= dead_remaining - {8'd0, paying} + (dead_time_valid ? {1'b0, dead_owed} : 9'd0);
      end

      if (switch_pending) begin
        base <= switch_step;
      end else begin
        base <= {5'd0, base_single + base_shifted};
      end
    end
  end

  // correction of time_out while the step is on its way, in 2^-40 s: to
  // pll_lo six increments on the edge the switch is seen, then eight, ten,
  // twelve and twelve, until the step has passed the three segments; to
  // pll_hi three less each time
  always_ff @(posedge core_clk) begin
    inc_three_upper <= {2'b00, time_inc[39:24]} + {1'b0, time_inc[39:24], 1'b0};
  end

  assign first_correction = narrow_selected ? {inc_three_upper, 1'b0} : {1'b0, inc_three_upper};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lead_correction <= '0;
      lead_negative <= 1'b0;
      lead_steps <= '0;
    end else if (switched) begin
      lead_correction <= {2'b00, first_correction} + {4'd0, time_inc[39:24], 1'b0};
      lead_negative <= ~narrow_selected;
      lead_steps <= 3'd4;
    end else if (lead_steps > 3'd2) begin
      lead_correction <= lead_correction + {4'd0, time_inc[39:24], 1'b0};
      lead_steps <= lead_steps - 3'd1;
    end else if (lead_steps == 3'd2) begin
      lead_steps <= 3'd1;
    end else begin
      lead_correction <= '0;
      lead_steps <= '0;
    end
  end

  assign correction_magnitude = switched ? {2'b00, first_correction[18:8]} : lead_correction[20:8];
  assign correction_negative = switched ? ~narrow_selected : lead_negative;
  assign correction = correction_negative ? ~{51'd0, correction_magnitude} : {51'd0, correction_magnitude};

  // requests; the set value is held once and read by each segment in turn, so
  // sets must come at least four cycles apart, which ring writes always do
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      set_request <= 1'b0;
      set_value <= '0;
      step_a <= '0;
      step_b <= '0;
      set_staged <= 1'b0;
      step_low <= '0;
      step_carry <= 1'b0;
      step_high_a <= '0;
      step_b_negative <= 1'b0;
    end else begin
      set_request <= time_set_valid;
      if (time_set_valid) begin
        set_value <= time_set_value;
      end
      step_a <= time_step_valid ? time_step_value : 64'd0;
      step_b <= clock_step_valid ? clock_step_value : 32'd0;

      set_staged <= set_request;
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
      segment_low <= '0;
      carry_low <= 1'b0;
      addend_middle <= '0;
      addend_carry <= 1'b0;
      base_negative <= 1'b0;
      step_high <= '0;
      set_middle <= 1'b0;
      segment_middle <= '0;
      carry_middle <= 1'b0;
      addend_upper <= '0;
      set_upper <= 1'b0;
      segment_upper <= '0;
      segment_middle_delayed <= '0;
    end else begin
      if (set_staged) begin
        segment_low <= '0;
      end else begin
        segment_low <= low_sum[31:0];
      end
      carry_low <= low_sum[32];
      {addend_carry, addend_middle} <= {1'b0, {17{base[46]}}, base[46:32]} + {1'b0, step_low};
      base_negative <= base[46];
      step_high <= step_high_a + {32{step_b_negative}} + {31'd0, step_carry};
      set_middle <= set_staged;

      if (set_middle) begin
        segment_middle <= set_value[31:0];
      end else begin
        segment_middle <= middle_sum[31:0];
      end
      carry_middle <= middle_sum[32];
      addend_upper <= step_high + {{31{base_negative & ~addend_carry}}, base_negative ^ addend_carry};
      set_upper <= set_middle;

      if (set_upper) begin
        segment_upper <= set_value[63:32];
      end else begin
        segment_upper <= segment_upper + addend_upper + {31'd0, carry_middle};
      end
      segment_middle_delayed <= segment_middle;
    end
  end

  assign time_now = {segment_upper, segment_middle_delayed};

  // PPS three cycles after the count's seconds field increments
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      second_crossed <= 1'b0;
      pps_remaining <= '0;
      pps_out <= 1'b0;
      time_out <= '0;
    end else begin
      second_crossed <= ~set_upper & carry_middle & (addend_upper == 32'd0);
      time_out <= time_now + correction + {63'd0, correction_negative};
      if (second_crossed) begin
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
