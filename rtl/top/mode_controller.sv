module mode_controller (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic        mode_request_narrow,
  input  logic        epoch_end,
  input  logic        loop_idle,
  input  logic        advance_done,
  input  logic        capture_running,
  input  logic        capture_held,
  input  logic        converter_ready,
  input  logic [7:0]  dead_time,
  input  logic        dead_time_valid,
  input  logic        rate_stable,
  input  logic [31:0] gap,
  input  logic [28:0] gap_tens,
  input  logic        gap_toggle,
  output logic        narrow_request,
  output logic        capture_hold,
  output logic        rate_check,
  output logic        change_busy,
  output logic        passes_held,
  output logic        advance_valid,
  output logic [23:0] advance_samples,
  output logic        new_epoch_after_change,
  output logic [63:0] gap_value
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_EPOCH,
    STOPPING,
    SWITCHING,
    SWITCHING_ONLY,
    RATE,
    GAP_WAIT,
    ADVANCE
  } state_t;

  state_t state;
  logic [1:0] monitor_seen;
  logic stable_seen;
  logic gap_seen;
  logic gap_previous;
  logic gap_arrived;
  logic old_narrow;
  logic dead_seen;
  logic [23:0] old_step;
  logic [24:0] low_difference;
  logic borrow;
  logic tens_high;
  logic tens_just_high;
  logic [23:0] advance;
  logic change_enable;
  logic change_clock;
  logic rate_wait;

  sync_bits #(
    .WIDTH (2)
  ) u_monitor_sync (
    .clock   (core_clk),
    .reset_n (core_reset_n),
    .d       ({gap_toggle, rate_stable}),
    .q       (monitor_seen)
  );

  assign stable_seen = monitor_seen[0];
  assign gap_seen = monitor_seen[1];
  assign gap_arrived = gap_seen ^ gap_previous;

  // A = first - (last + step) = (G + 5) / 10 - step of the old mode, in 24 bits
  // with the borrow resolved from the upper bits
  assign old_step = old_narrow ? 24'd3 : 24'd1;
  assign low_difference = {1'b0, gap_tens[23:0]} - {1'b0, old_step};
  assign borrow = low_difference[24];
  assign tens_high = (gap_tens[28:24] != 5'd0);
  assign tens_just_high = (gap_tens[28:24] == 5'd1);

  always_comb begin
    if (!tens_high & borrow) begin
      advance = '0;
    end else if (tens_high & ~(tens_just_high & borrow)) begin
      advance = 24'hff_ffff;
    end else begin
      advance = low_difference[23:0];
    end
  end

  assign change_busy = (state != IDLE);

  // passes go on up to the epoch end and wait from then until the channels are advanced
  assign passes_held = (state != IDLE) & (state != WAIT_EPOCH) & (state != SWITCHING_ONLY);

  // the change's own records, open from the request to the end of the change
  assign change_enable = ~core_reset_n | change_busy | (mode_request_narrow ^ narrow_request);

  clock_gate u_change_gate (
    .clock       (core_clk),
    .enable      (change_enable),
    .test_enable (test_mode),
    .gated_clock (change_clock)
  );

  always_ff @(posedge change_clock) begin
    if (!core_reset_n) begin
      old_narrow <= 1'b0;
      dead_seen <= 1'b0;
      advance_samples <= '0;
      gap_value <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (mode_request_narrow != narrow_request) begin
            old_narrow <= narrow_request;
          end
        end

        STOPPING: begin
          if (capture_held & loop_idle) begin
            dead_seen <= 1'b0;
          end
        end

        SWITCHING_ONLY: begin
          if (dead_time_valid) begin
            gap_value <= {24'd0, dead_time, 32'd0};
          end
        end

        SWITCHING: begin
          if (dead_time_valid) begin
            dead_seen <= 1'b1;
            gap_value[63:32] <= {24'd0, dead_time};
          end
        end

        GAP_WAIT: begin
          if (!converter_ready) begin
            gap_value[31:0] <= '0;
          end else if (gap_arrived) begin
            gap_value[31:0] <= gap;
            advance_samples <= advance;
          end
        end

        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      state <= IDLE;
      gap_previous <= 1'b0;
      narrow_request <= 1'b0;
      capture_hold <= 1'b0;
      rate_check <= 1'b0;
      rate_wait <= 1'b0;
      advance_valid <= 1'b0;
      new_epoch_after_change <= 1'b0;
    end else begin
      gap_previous <= gap_seen;
      advance_valid <= 1'b0;
      new_epoch_after_change <= 1'b0;

      case (state)
        // with capture stopped the change ends once the source has switched.
        // capture stays held until the converter runs at the new rate, so that
        // the count steps by the rate of its samples. the rate monitor sees the
        // converter's edges also while it is in reset, so a converter that runs
        // at the new rate before its reset ends starts from the reset.
        IDLE: begin
          if (mode_request_narrow != narrow_request) begin
            rate_check <= 1'b0;
            rate_wait <= 1'b0;
            if (capture_running) begin
              state <= WAIT_EPOCH;
            end else begin
              capture_hold <= 1'b1;
              narrow_request <= ~narrow_request;
              state <= SWITCHING_ONLY;
            end
          end else if (rate_wait) begin
            if (rate_check & stable_seen) begin
              rate_check <= 1'b0;
              capture_hold <= 1'b0;
              rate_wait <= 1'b0;
            end else if (!stable_seen) begin
              rate_check <= 1'b1;
            end
          end
        end

        // capture stops at the epoch end, or the change goes on without it if
        // capture has stopped meanwhile
        WAIT_EPOCH: begin
          if (epoch_end) begin
            capture_hold <= 1'b1;
            state <= STOPPING;
          end else if (!capture_running) begin
            capture_hold <= 1'b1;
            narrow_request <= ~narrow_request;
            state <= SWITCHING_ONLY;
          end
        end

        STOPPING: begin
          if (capture_held & loop_idle) begin
            narrow_request <= ~narrow_request;
            state <= SWITCHING;
          end
        end

        SWITCHING_ONLY: begin
          if (dead_time_valid) begin
            rate_wait <= 1'b1;
            new_epoch_after_change <= 1'b1;
            state <= IDLE;
          end
        end

        // the dead time comes once the new source runs
        SWITCHING: begin
          if ((dead_seen | dead_time_valid) & ~stable_seen) begin
            rate_check <= 1'b1;
            state <= RATE;
          end
        end

        RATE: begin
          if (stable_seen) begin
            rate_check <= 1'b0;
            capture_hold <= 1'b0;
            state <= GAP_WAIT;
          end
        end

        // a converter reset from the release on, or a release while the
        // converter is in reset, starts the count afresh: no channel is advanced
        GAP_WAIT: begin
          if (!converter_ready) begin
            new_epoch_after_change <= 1'b1;
            state <= IDLE;
          end else if (gap_arrived) begin
            advance_valid <= 1'b1;
            state <= ADVANCE;
          end
        end

        ADVANCE: begin
          if (advance_done) begin
            new_epoch_after_change <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
