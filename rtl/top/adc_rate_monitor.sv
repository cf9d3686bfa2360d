module adc_rate_monitor (
  input  logic        pll_hi_clock,
  input  logic        pll_hi_reset_n,
  input  logic        test_mode,
  input  logic        adc_edge_toggle,
  input  logic        marker_toggle,
  input  logic        start_toggle,
  input  logic        restart_toggle,
  input  logic        rate_check,
  input  logic        expect_narrow,
  output logic        rate_stable,
  output logic [31:0] gap,
  output logic [28:0] gap_tens,
  output logic        gap_toggle
);

  logic [3:0] converter_seen;
  logic [3:0] converter_previous;
  logic [1:0] core_seen;
  logic edge_seen;
  logic marker_seen;
  logic restart_seen;
  logic start_seen;
  logic check_seen;
  logic narrow_seen;
  logic [5:0] period;
  logic [5:0] expected;
  logic period_good;
  logic [4:0] good_periods;
  logic [31:0] gap_count;
  logic [3:0] gap_phase;
  logic [28:0] gap_count_tens;
  logic gap_full;
  logic triple;
  logic triple_armed;
  logic [31:0] gap_step;
  logic [3:0] gap_phase_next;
  logic gap_carry;
  logic gap_enable;
  logic gap_clock;

  sync_bits #(
    .WIDTH (4)
  ) u_converter_sync (
    .clock   (pll_hi_clock),
    .reset_n (pll_hi_reset_n),
    .d       ({start_toggle, restart_toggle, marker_toggle, adc_edge_toggle}),
    .q       (converter_seen)
  );

  sync_bits #(
    .WIDTH (2)
  ) u_core_sync (
    .clock   (pll_hi_clock),
    .reset_n (pll_hi_reset_n),
    .d       ({expect_narrow, rate_check}),
    .q       (core_seen)
  );

  assign edge_seen = converter_seen[0] ^ converter_previous[0];
  assign marker_seen = converter_seen[1] ^ converter_previous[1];
  assign restart_seen = converter_seen[2] ^ converter_previous[2];
  assign start_seen = converter_seen[3] ^ converter_previous[3];
  assign check_seen = core_seen[0];
  assign narrow_seen = core_seen[1];

  // converter period in pll_hi cycles, ten or thirty within one
  assign expected = narrow_seen ? 6'd30 : 6'd10;
  assign period_good = (period >= expected - 6'd1) & (period <= expected + 6'd1);

  always_ff @(posedge pll_hi_clock) begin
    if (!pll_hi_reset_n) begin
      converter_previous <= '0;
      period <= '0;
      good_periods <= '0;
      rate_stable <= 1'b0;
    end else begin
      converter_previous <= converter_seen;

      if (edge_seen) begin
        period <= 6'd1;
      end else if (period != 6'd63) begin
        period <= period + 6'd1;
      end

      if (!check_seen) begin
        good_periods <= '0;
      end else if (edge_seen) begin
        if (!period_good) begin
          good_periods <= '0;
        end else if (good_periods != 5'd16) begin
          good_periods <= good_periods + 5'd1;
        end
      end

      rate_stable <= check_seen & (good_periods == 5'd16);
    end
  end

  // capture gap from the last kept sample to the first new one. both marks pass
  // through the same synchronizer, so the count is exact within one cycle. the
  // tens start at half a count, so they give (G + 5) / 10 rounded down.
  //
  // after a converter reset the gap runs from the count-0 sample, two converter
  // periods before the start marker, so from that marker it counts the next
  // period three times. the marker's own edge can be seen a cycle after the
  // marker, so that period ends at the first edge seen from the second cycle on.
  // counted by threes from zero, the gap reaches its full value exactly.
  always_ff @(posedge pll_hi_clock) begin
    if (!pll_hi_reset_n) begin
      triple <= 1'b0;
      triple_armed <= 1'b0;
    end else if (marker_seen | start_seen) begin
      triple <= start_seen;
      triple_armed <= 1'b0;
    end else if (triple) begin
      triple_armed <= 1'b1;
      if (triple_armed & edge_seen) begin
        triple <= 1'b0;
      end
    end
  end

  assign gap_full = (gap_count == 32'hffff_ffff);
  assign gap_step = triple ? 32'd3 : 32'd1;

  always_comb begin
    if (triple) begin
      gap_carry = (gap_phase >= 4'd7);
      gap_phase_next = gap_carry ? gap_phase - 4'd7 : gap_phase + 4'd3;
    end else begin
      gap_carry = (gap_phase == 4'd9);
      gap_phase_next = gap_carry ? 4'd0 : gap_phase + 4'd1;
    end
  end

  always_ff @(posedge pll_hi_clock) begin
    if (!pll_hi_reset_n) begin
      gap_count <= '0;
      gap_phase <= 4'd5;
      gap_count_tens <= '0;
    end else begin
      if (marker_seen | start_seen) begin
        gap_count <= '0;
        gap_phase <= 4'd5;
        gap_count_tens <= '0;
      end else if (!gap_full) begin
        gap_count <= gap_count + gap_step;
        gap_phase <= gap_phase_next;
        if (gap_carry) begin
          gap_count_tens <= gap_count_tens + 29'd1;
        end
      end
    end
  end

  // gap results, clocked only at a restart
  assign gap_enable = ~pll_hi_reset_n | restart_seen;

  clock_gate u_gap_gate (
    .clock       (pll_hi_clock),
    .enable      (gap_enable),
    .test_enable (test_mode),
    .gated_clock (gap_clock)
  );

  always_ff @(posedge gap_clock) begin
    if (!pll_hi_reset_n) begin
      gap <= '0;
      gap_tens <= '0;
      gap_toggle <= 1'b0;
    end else begin
      if (restart_seen) begin
        gap <= gap_full ? gap_count : gap_count + gap_step;
        gap_tens <= gap_carry & ~gap_full ? gap_count_tens + 29'd1 : gap_count_tens;
        gap_toggle <= ~gap_toggle;
      end
    end
  end

endmodule
