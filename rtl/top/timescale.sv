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

  logic [41:0] base_single;
  logic [41:0] base_shifted;
  logic narrow_previous;
  logic signed [9:0] extra;
  logic signed [9:0] extra_change;
  logic [2:0] multiple;
  logic [41:0] base;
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

  // increment per cycle: one or three TIME_INC, plus or minus one while a
  // correction is paid out
  always_comb begin
    extra_change = '0;
    if (narrow_selected != narrow_previous) begin
      extra_change = narrow_selected ? 10'sd6 : -10'sd6;
    end
    if (dead_time_valid) begin
      extra_change = extra_change + $signed({2'b00, dead_time});
    end
  end

  always_comb begin
    multiple = narrow_selected ? 3'd3 : 3'd1;
    if (!set_staged & (extra > 0)) begin
      multiple = multiple + 3'd1;
    end else if (!set_staged & (extra < 0)) begin
      multiple = multiple - 3'd1;
    end
  end

  // zero to four times TIME_INC as one add
  assign base_single = multiple[0] ? {2'b00, time_inc} : 42'd0;
  assign base_shifted = multiple[2] ? {time_inc, 2'b00} : (multiple[1] ? {1'b0, time_inc, 1'b0} : 42'd0);

  // the selection reaches the base three cycles after the first edge of the new
  // source, so those cycles are paid back as extra increments, with the dead time.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      narrow_previous <= 1'b0;
      extra <= '0;
      base <= '0;
    end else begin
      narrow_previous <= narrow_selected;
      base <= base_single + base_shifted;

      if (set_staged) begin
        extra <= '0;
      end else if (extra > 0) begin
        extra <= extra - 10'sd1 + extra_change;
      end else if (extra < 0) begin
        extra <= extra + 10'sd1 + extra_change;
      end else begin
        extra <= extra_change;
      end
    end
  end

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
  // the set's cycle is dropped there
  assign low_sum = {1'b0, segment_low} + {1'b0, base[31:0]};
  assign middle_sum = {1'b0, segment_middle} + {1'b0, addend_middle} + {32'd0, carry_low};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      segment_low <= '0;
      carry_low <= 1'b0;
      addend_middle <= '0;
      addend_carry <= 1'b0;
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
      {addend_carry, addend_middle} <= {23'd0, base[41:32]} + {1'b0, step_low};
      step_high <= step_high_a + {32{step_b_negative}} + {31'd0, step_carry};
      set_middle <= set_staged;

      if (set_middle) begin
        segment_middle <= set_value[31:0];
      end else begin
        segment_middle <= middle_sum[31:0];
      end
      carry_middle <= middle_sum[32];
      addend_upper <= step_high + {31'd0, addend_carry};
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
      time_out <= time_now;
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
