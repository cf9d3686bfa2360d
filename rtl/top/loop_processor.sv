module loop_processor
  import mica_pkg::*;
(
  input  logic          clock,
  input  logic          reset_n,
  input  logic          test_mode,
  input  logic          epoch_slot_valid,
  input  logic [3:0]    epoch_slot,
  input  logic [3:0]    epoch_index,
  output logic          epoch_done,
  input  logic          advance_valid,
  input  logic [23:0]   advance_samples,
  output logic          advance_done,
  input  logic          carrier_loop_enable,
  input  logic          code_loop_enable,
  input  logic          clock_filter_enable,
  input  logic [31:0]   carrier_gain,
  input  logic [15:0]   code_gain,
  input  logic [31:0]   clock_gain,
  input  logic          clock_measure_valid,
  input  logic [31:0]   clock_measure,
  output logic [31:0]   clock_bias,
  output logic [31:0]   clock_drift,
  output logic          clock_step_valid,
  output logic [31:0]   clock_step,
  input  logic [4*32-1:0] signal_offset,
  input  logic [4*32-1:0] signal_code_inc,
  input  logic [4*12-1:0] signal_length_m1,
  input  logic [4*24-1:0] signal_ratio,
  output logic          sum_request,
  output logic [2:0]    sum_tap,
  output logic [6:0]    sum_channel,
  output logic          sum_antenna,
  input  logic          sum_grant,
  input  logic          sum_read_valid,
  input  logic [63:0]   sum_read_data,
  output logic          context_request,
  output logic          context_write,
  output logic [6:0]    context_channel,
  output logic [127:0]  context_write_data,
  input  logic          context_grant,
  input  logic          context_read_valid,
  input  logic [127:0]  context_read_data,
  output logic          history_request,
  output logic [10:0]   history_address,
  output logic [38:0]   history_data,
  input  logic          history_grant
);

  localparam logic [2:0] PROMPT = 3'(PROMPT_TAP);
  localparam logic [2:0] EARLY = 3'(PROMPT_TAP - 1);
  localparam logic [2:0] LATE = 3'(PROMPT_TAP + 1);

  // values of the sum store, I then Q of P0, P1, E and L
  localparam logic [2:0] VALUE_I0 = 3'd0;
  localparam logic [2:0] VALUE_Q0 = 3'd1;
  localparam logic [2:0] VALUE_I1 = 3'd2;
  localparam logic [2:0] VALUE_Q1 = 3'd3;
  localparam logic [2:0] VALUE_IE = 3'd4;
  localparam logic [2:0] VALUE_QE = 3'd5;
  localparam logic [2:0] VALUE_IL = 3'd6;
  localparam logic [2:0] VALUE_QL = 3'd7;

  // steps of a loop update
  localparam logic [5:0] STEP_LENGTH = 6'd0;
  localparam logic [5:0] STEP_CORRECTED = 6'd1;
  localparam logic [5:0] STEP_CARRIER_START = 6'd1;
  localparam logic [5:0] STEP_EARLY_I = 6'd5;
  localparam logic [5:0] STEP_EARLY_Q = 6'd8;
  localparam logic [5:0] STEP_LATE_I = 6'd11;
  localparam logic [5:0] STEP_LATE_Q = 6'd14;
  localparam logic [5:0] STEP_MAGNITUDE = 6'd15;
  localparam logic [5:0] STEP_DIVIDE = 6'd16;
  localparam logic [5:0] STEP_REAL_FIRST = 6'd17;
  localparam logic [5:0] STEP_CARRIER_ERROR = 6'd18;
  localparam logic [5:0] STEP_REAL_SECOND = 6'd20;
  localparam logic [5:0] STEP_SUMS_FREE = 6'd22;
  localparam logic [5:0] STEP_IMAGINARY_FIRST = 6'd23;
  localparam logic [5:0] STEP_PROPORTIONAL_ISSUE = 6'd24;
  localparam logic [5:0] STEP_IMAGINARY_SECOND = 6'd26;
  localparam logic [5:0] STEP_DIFFERENCE = 6'd27;
  localparam logic [5:0] STEP_INTEGRAL_ISSUE = 6'd27;
  localparam logic [5:0] STEP_PHASE_STEP = 6'd29;
  localparam logic [5:0] STEP_DOPPLER_STEP = 6'd32;
  localparam logic [5:0] STEP_CODE_ERROR = 6'd33;
  localparam logic [5:0] STEP_REREAD = 6'd35;
  localparam logic [5:0] STEP_CODE_STEP = 6'd38;
  localparam logic [5:0] STEP_UPDATE = 6'd39;
  localparam logic [5:0] STEP_HISTORY = 6'd44;
  localparam logic [5:0] STEP_END = 6'd45;

  // steps of a mode-change advance
  localparam logic [5:0] ADVANCE_DOPPLER_ISSUE = 6'd0;
  localparam logic [5:0] ADVANCE_RATES = 6'd1;
  localparam logic [5:0] ADVANCE_CODE_ISSUE = 6'd6;
  localparam logic [5:0] ADVANCE_CARRIER_ISSUE = 6'd10;
  localparam logic [5:0] ADVANCE_DIVIDE = 6'd12;
  localparam logic [5:0] ADVANCE_PHASE_STEP = 6'd16;
  localparam logic [5:0] ADVANCE_REREAD = 6'd26;
  localparam logic [5:0] ADVANCE_CODE_STEP = 6'd29;
  localparam logic [5:0] ADVANCE_END = 6'd30;

  // steps of the clock-bias filter
  localparam logic [5:0] FILTER_START = 6'd0;
  localparam logic [5:0] FILTER_BIAS_ISSUE = 6'd1;
  localparam logic [5:0] FILTER_DRIFT_ISSUE = 6'd5;
  localparam logic [5:0] FILTER_BIAS = 6'd7;
  localparam logic [5:0] FILTER_DRIFT = 6'd11;
  localparam logic [5:0] FILTER_END = 6'd12;

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    COMPUTE,
    FILTER
  } state_t;

  typedef enum logic [2:0] {
    CONTEXT_IDLE,
    CONTEXT_FIRST,
    CONTEXT_WAIT,
    CONTEXT_REREAD,
    CONTEXT_HOLD,
    CONTEXT_WRITE,
    CONTEXT_DONE
  } context_state_t;

  typedef enum logic [1:0] {
    TAG_NONE,
    TAG_FIRST,
    TAG_REREAD
  } context_tag_t;

  logic gated_clock;
  logic gate_enable;

  state_t state;
  logic [6:0] channel;
  logic [5:0] step;
  logic advancing;
  logic [15:0] slot_pending;
  logic advance_pending;
  logic [3:0] epoch_index_held;
  logic start_advance;
  logic start_epoch;
  logic fetch_start;
  logic fetch_done;
  logic channel_done;
  logic [6:0] next_channel;
  logic next_ready;
  logic sum_ahead_start;
  logic sum_start;
  logic sums_ahead;
  logic context_ahead_start;
  logic context_ahead;
  logic first_start;
  logic written;
  logic [5:0] end_step;
  logic [5:0] reread_step;
  logic [5:0] update_step;

  logic [1:0] sum_order;
  logic sums_ready;
  logic [2:0] first_select;
  logic [2:0] second_select;
  logic [2:0] first_select_next;
  logic [2:0] second_select_next;
  logic signed [24:0] sum_first;
  logic signed [24:0] sum_second;

  context_state_t context_state;
  context_state_t context_next;
  context_tag_t context_tag_granted;
  context_tag_t context_tag_returned;
  logic capture_first;
  logic capture_reread;
  logic first_valid;
  logic reread_valid;
  logic updated;
  logic update;
  logic history_done;

  logic [29:0] doppler_first;
  logic channel_enable;
  logic [22:0] code_phase_first;
  logic [1:0] signal_type;
  logic [15:0] delay;
  logic [12:0] code_length;
  logic [23:0] advance_held;
  logic [31:0] offset_selected;
  logic [31:0] code_inc_selected;
  logic [11:0] length_m1_selected;
  logic [23:0] ratio_selected;

  logic signed [23:0] corrected_base;
  logic signed [23:0] corrected_wrapped;
  logic [22:0] corrected;

  logic signed [32:0] multiply_serial;
  logic signed [24:0] multiply_parallel;
  logic multiply_wide;
  logic signed [57:0] product;
  logic [31:0] carrier_rate;
  logic [31:0] code_rate;
  logic multiply_start;
  logic [5:0] step_ahead;
  logic magnitude;
  logic accumulate;
  logic accumulate_first;
  logic accumulate_subtract;
  logic negate_sum;
  logic hold;
  logic hold_first;
  logic [50:0] accumulator_term;
  logic [50:0] product_term;
  logic [50:0] accumulator_next;
  logic signed [50:0] accumulator;
  logic signed [50:0] held_sum;
  logic [50:0] real_magnitude;
  logic [50:0] imaginary_magnitude;
  logic [50:0] prompt_magnitude;
  logic [2:0] prompt_shift;
  logic signed [50:0] real_shifted;
  logic signed [50:0] imaginary_shifted;
  logic early_ahead;
  logic energy_zero;

  logic cordic_start;
  logic cordic_quarter_turn;
  logic signed [26:0] cordic_x;
  logic signed [26:0] cordic_y;
  logic signed [15:0] angle;

  logic divider_start;
  logic [50:0] divider_dividend;
  logic [50:0] divider_divisor;
  logic [15:0] quotient;
  logic [31:0] remainder;
  logic [14:0] code_magnitude;
  logic signed [15:0] code_discriminator;

  logic signed [15:0] carrier_error;
  logic carrier_lock;
  logic code_lock;
  logic [31:0] phase_step;
  logic signed [31:0] doppler_step;
  logic signed [32:0] code_step;
  logic code_apply;

  logic filter_start;
  logic filter_bias;
  logic filter_drift;
  logic filter_finish;
  logic signed [32:0] residual;

  // datapath clock
  assign gate_enable = !reset_n || (state != IDLE) || fetch_start || advance_valid;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clock (gated_clock)
  );

  // work requests
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      slot_pending <= '0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        if (epoch_slot_valid && (epoch_slot == 4'(slot))) begin
          slot_pending[slot] <= 1'b1;
        end else if (channel_done && !advancing && (channel[2:0] == 3'd7) && (channel[6:3] == 4'(slot))) begin
          slot_pending[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (epoch_slot_valid) begin
      epoch_index_held <= epoch_index;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      advance_pending <= 1'b0;
    end else if (advance_valid) begin
      advance_pending <= 1'b1;
    end else if (start_advance) begin
      advance_pending <= 1'b0;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (advance_valid) begin
      advance_held <= advance_samples;
    end
  end

  // an advance waits for the end of an epoch, so it never splits one.
  assign start_advance = (state == IDLE) && (channel == 7'd0) && advance_pending;
  assign start_epoch = (state == IDLE) && !start_advance && slot_pending[channel[6:3]];

  assign end_step = advancing ? ADVANCE_END : STEP_END;
  assign reread_step = advancing ? ADVANCE_REREAD : STEP_REREAD;
  assign update_step = advancing ? ADVANCE_END : STEP_UPDATE;

  assign next_channel = channel + 7'd1;
  assign next_ready = (channel != 7'd127) && (advancing || slot_pending[next_channel[6:3]]);
  assign channel_done = (state == COMPUTE) && (step == end_step) && written && (advancing || history_done);
  assign fetch_start = start_advance || start_epoch || (channel_done && next_ready);

  // sequencer
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= IDLE;
      channel <= '0;
      step <= '0;
      advancing <= 1'b0;
      epoch_done <= 1'b0;
      advance_done <= 1'b0;
    end else begin
      epoch_done <= 1'b0;
      advance_done <= 1'b0;
      case (state)
        IDLE: begin
          if (start_advance) begin
            advancing <= 1'b1;
            state <= FETCH;
          end else if (start_epoch) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (fetch_done) begin
            state <= COMPUTE;
            step <= '0;
          end
        end
        COMPUTE: begin
          if (step != end_step) begin
            step <= step + 6'd1;
          end
          if (channel_done) begin
            channel <= next_channel;
            if (channel == 7'd127) begin
              advancing <= 1'b0;
              advance_done <= advancing;
              state <= advancing ? IDLE : FILTER;
              step <= '0;
            end else if (next_ready) begin
              state <= FETCH;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          step <= step + 6'd1;
          if (step == FILTER_END) begin
            epoch_done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // the next channel's sums are read once the multiplier has taken the
  // current ones, and its first context read follows the current write.
  assign sum_ahead_start = (state == COMPUTE) && !advancing && (step == STEP_SUMS_FREE) && next_ready;
  assign sum_start = sum_ahead_start || (fetch_start && !start_advance && !advancing && !sums_ahead);
  assign context_ahead_start = (state == COMPUTE) && written && !context_ahead && next_ready && !channel_done;
  assign first_start = context_ahead_start || (fetch_start && !context_ahead);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sums_ahead <= 1'b0;
      context_ahead <= 1'b0;
      written <= 1'b0;
    end else if (fetch_start) begin
      sums_ahead <= 1'b0;
      context_ahead <= 1'b0;
      written <= 1'b0;
    end else begin
      if ((context_state == CONTEXT_WRITE) && context_grant) begin
        written <= 1'b1;
      end
      if (sum_ahead_start) begin
        sums_ahead <= 1'b1;
      end
      if (context_ahead_start) begin
        context_ahead <= 1'b1;
      end
    end
  end

  // sum reads, prompt taps first
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sum_request <= 1'b0;
    end else if (sum_start) begin
      sum_request <= 1'b1;
    end else if (sum_grant && (sum_order == 2'd3)) begin
      sum_request <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (sum_start) begin
      sum_channel <= (state == COMPUTE) ? next_channel : channel;
      sum_order <= 2'd0;
      sum_tap <= PROMPT;
      sum_antenna <= 1'b0;
    end else if (sum_request && sum_grant) begin
      sum_order <= sum_order + 2'd1;
      case (sum_order)
        2'd0: begin
          sum_tap <= PROMPT;
          sum_antenna <= 1'b1;
        end
        2'd1: begin
          sum_tap <= EARLY;
          sum_antenna <= 1'b0;
        end
        default: begin
          sum_tap <= LATE;
          sum_antenna <= 1'b0;
        end
      endcase
    end
  end

  sum_normalizer u_sum_normalizer (
    .clock         (gated_clock),
    .reset_n       (reset_n),
    .start         (sum_start),
    .valid         (sum_read_valid),
    .data          (sum_read_data),
    .ready         (sums_ready),
    .first_select  (first_select_next),
    .second_select (second_select_next),
    .first         (sum_first),
    .second        (sum_second)
  );

  // the operands of each sum product are selected a step ahead, and the
  // normalizer registers them for that step.
  always_comb begin
    first_select_next = first_select;
    second_select_next = second_select;
    if (fetch_done) begin
      first_select_next = VALUE_IE;
      second_select_next = VALUE_IE;
    end else if (state == COMPUTE) begin
      case (step_ahead)
        STEP_CARRIER_START: begin
          first_select_next = VALUE_I0;
          second_select_next = VALUE_Q0;
        end
        6'd3: begin
          first_select_next = VALUE_QE;
          second_select_next = VALUE_QE;
        end
        6'd6: begin
          first_select_next = VALUE_IL;
          second_select_next = VALUE_IL;
        end
        6'd9: begin
          first_select_next = VALUE_QL;
          second_select_next = VALUE_QL;
        end
        6'd12: begin
          first_select_next = VALUE_I0;
          second_select_next = VALUE_I1;
        end
        6'd15: begin
          first_select_next = VALUE_Q0;
          second_select_next = VALUE_Q1;
        end
        6'd18: begin
          first_select_next = VALUE_Q0;
          second_select_next = VALUE_I1;
        end
        6'd21: begin
          first_select_next = VALUE_I0;
          second_select_next = VALUE_Q1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge gated_clock) begin
    first_select <= first_select_next;
    second_select <= second_select_next;
  end

  assign fetch_done = (state == FETCH) && (advancing || sums_ready) && (first_valid || capture_first);

  // context accesses of a channel: the first read, then a re-read, hold reads
  // and the write. The request stays up from the re-read to the write so that
  // no lower-priority access reaches the memory in between. Hold-read data is
  // dropped.
  always_comb begin
    context_next = context_state;
    case (context_state)
      CONTEXT_FIRST: begin
        if (context_grant) begin
          context_next = CONTEXT_WAIT;
        end
      end
      CONTEXT_WAIT: begin
        if ((state == COMPUTE) && (step == reread_step)) begin
          context_next = CONTEXT_REREAD;
        end
      end
      CONTEXT_REREAD: begin
        if (context_grant) begin
          context_next = CONTEXT_HOLD;
        end
      end
      CONTEXT_HOLD: begin
        if (context_grant && (updated || update)) begin
          context_next = CONTEXT_WRITE;
        end
      end
      CONTEXT_WRITE: begin
        if (context_grant) begin
          context_next = CONTEXT_DONE;
        end
      end
      default: begin
      end
    endcase
    if (first_start) begin
      context_next = CONTEXT_FIRST;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      context_state <= CONTEXT_IDLE;
      context_request <= 1'b0;
      context_write <= 1'b0;
      context_tag_granted <= TAG_NONE;
      context_tag_returned <= TAG_NONE;
    end else begin
      context_state <= context_next;
      context_request <= (context_next == CONTEXT_FIRST) || (context_next == CONTEXT_REREAD) || (context_next == CONTEXT_HOLD) || (context_next == CONTEXT_WRITE);
      context_write <= (context_next == CONTEXT_WRITE);
      context_tag_granted <= TAG_NONE;
      if (context_grant && (context_state == CONTEXT_FIRST)) begin
        context_tag_granted <= TAG_FIRST;
      end
      if (context_grant && (context_state == CONTEXT_REREAD)) begin
        context_tag_granted <= TAG_REREAD;
      end
      context_tag_returned <= context_tag_granted;
    end
  end

  always_ff @(posedge clock) begin
    if (first_start) begin
      context_channel <= (state == COMPUTE) ? next_channel : channel;
    end
  end

  assign capture_first = context_read_valid && (context_tag_returned == TAG_FIRST);
  assign capture_reread = context_read_valid && (context_tag_returned == TAG_REREAD);
  assign update = reread_valid && !updated && (state == COMPUTE) && (step >= update_step);

  always_ff @(posedge clock) begin
    if (first_start) begin
      first_valid <= 1'b0;
      reread_valid <= 1'b0;
      updated <= 1'b0;
    end else begin
      if (capture_first) begin
        first_valid <= 1'b1;
      end
      if (capture_reread) begin
        reread_valid <= 1'b1;
      end
      if (update) begin
        updated <= 1'b1;
      end
    end
  end

  // fields of the first read
  always_ff @(posedge gated_clock) begin
    if (capture_first) begin
      doppler_first <= context_read_data[61:32];
      channel_enable <= context_read_data[62];
      code_phase_first <= context_read_data[95:73];
      signal_type <= context_read_data[101:100];
      delay <= context_read_data[117:102];
    end
  end

  assign offset_selected = signal_offset[32*signal_type +: 32];
  assign code_inc_selected = signal_code_inc[32*signal_type +: 32];
  assign length_m1_selected = signal_length_m1[12*signal_type +: 12];
  assign ratio_selected = signal_ratio[24*signal_type +: 24];

  // code length and corrected code phase
  assign corrected_base = $signed({1'b0, code_phase_first}) - $signed({8'd0, delay});
  assign corrected_wrapped = corrected_base + $signed({code_length, 11'd0});

  always_ff @(posedge gated_clock) begin
    if ((state == COMPUTE) && (step == STEP_LENGTH)) begin
      code_length <= {1'b0, length_m1_selected} + 13'd1;
    end
    if ((state == COMPUTE) && (step == STEP_CORRECTED)) begin
      corrected <= (corrected_base < 0) ? corrected_wrapped[22:0] : corrected_base[22:0];
    end
  end

  // multiplier operands
  assign carrier_rate = offset_selected + 32'($signed(doppler_first[29:10]));
  assign code_rate = code_step[31:0] + 32'($signed(product[57:42]));

  always_comb begin
    multiply_start = 1'b0;
    multiply_wide = 1'b0;
    multiply_serial = 33'(sum_first);
    multiply_parallel = sum_second;
    if (state == FILTER) begin
      multiply_start = (step == FILTER_BIAS_ISSUE) || (step == FILTER_DRIFT_ISSUE);
      multiply_wide = 1'b1;
      multiply_serial = residual;
      multiply_parallel = (step == FILTER_BIAS_ISSUE) ? $signed({9'd0, clock_gain[15:0]}) : $signed({9'd0, clock_gain[31:16]});
    end else if ((state == COMPUTE) && advancing) begin
      multiply_wide = 1'b1;
      case (step)
        ADVANCE_DOPPLER_ISSUE: begin
          multiply_start = 1'b1;
          multiply_serial = 33'($signed(doppler_first));
          multiply_parallel = $signed({1'b0, ratio_selected});
        end
        ADVANCE_CODE_ISSUE: begin
          multiply_start = 1'b1;
          multiply_serial = $signed({1'b0, code_rate});
          multiply_parallel = $signed({1'b0, advance_held});
        end
        ADVANCE_CARRIER_ISSUE: begin
          multiply_start = 1'b1;
          multiply_serial = $signed({1'b0, phase_step});
          multiply_parallel = $signed({1'b0, advance_held});
        end
        default: begin
        end
      endcase
    end else if (state == COMPUTE) begin
      case (step)
        6'd0, 6'd3, 6'd6, 6'd9, 6'd12, 6'd15, 6'd18, 6'd21: begin
          multiply_start = 1'b1;
          multiply_serial = 33'(sum_first);
          multiply_parallel = sum_second;
        end
        STEP_PROPORTIONAL_ISSUE: begin
          multiply_start = 1'b1;
          multiply_serial = 33'(carrier_error);
          multiply_parallel = 25'($signed(carrier_gain[15:0]));
        end
        STEP_INTEGRAL_ISSUE: begin
          multiply_start = 1'b1;
          multiply_serial = 33'(carrier_error);
          multiply_parallel = 25'($signed(carrier_gain[31:16]));
        end
        STEP_CODE_ERROR: begin
          multiply_start = 1'b1;
          multiply_serial = 33'(code_discriminator);
          multiply_parallel = 25'($signed(code_gain));
        end
        default: begin
        end
      endcase
    end
  end

  loop_multiplier u_multiplier (
    .clock    (gated_clock),
    .reset_n  (reset_n),
    .start    (multiply_start),
    .wide     (multiply_wide),
    .serial   (multiply_serial),
    .parallel (multiply_parallel),
    .product  (product)
  );

  // the held sum takes E + L and then the real part, the accumulator E - L,
  // turned into its magnitude, and then the imaginary part. The controls are
  // decoded a step ahead to keep the decode out of the adder paths.
  assign step_ahead = step + 6'd1;

  always_ff @(posedge gated_clock) begin
    accumulate <= 1'b0;
    accumulate_first <= 1'b0;
    accumulate_subtract <= 1'b0;
    magnitude <= 1'b0;
    hold <= 1'b0;
    hold_first <= 1'b0;
    if ((state == COMPUTE) && !advancing) begin
      case (step_ahead)
        STEP_EARLY_I: begin
          accumulate <= 1'b1;
          accumulate_first <= 1'b1;
          hold <= 1'b1;
          hold_first <= 1'b1;
        end
        STEP_EARLY_Q: begin
          accumulate <= 1'b1;
          hold <= 1'b1;
        end
        STEP_LATE_I, STEP_LATE_Q: begin
          accumulate <= 1'b1;
          accumulate_subtract <= 1'b1;
          hold <= 1'b1;
        end
        STEP_MAGNITUDE: begin
          accumulate <= 1'b1;
          magnitude <= 1'b1;
        end
        STEP_REAL_FIRST: begin
          hold <= 1'b1;
          hold_first <= 1'b1;
        end
        STEP_REAL_SECOND: begin
          hold <= 1'b1;
        end
        STEP_IMAGINARY_FIRST: begin
          accumulate <= 1'b1;
          accumulate_first <= 1'b1;
        end
        STEP_IMAGINARY_SECOND: begin
          accumulate <= 1'b1;
          accumulate_subtract <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  assign negate_sum = magnitude && accumulator[50];
  assign accumulator_term = accumulate_first ? '0 : (negate_sum ? ~accumulator : accumulator);
  assign product_term = magnitude ? '0 : (accumulate_subtract ? ~product[50:0] : product[50:0]);
  assign accumulator_next = accumulator_term + product_term + 51'(accumulate_subtract || negate_sum);

  always_ff @(posedge gated_clock) begin
    if (accumulate) begin
      accumulator <= accumulator_next;
    end
    if (hold) begin
      held_sum <= (hold_first ? '0 : held_sum) + product[50:0];
    end
    if (magnitude) begin
      early_ahead <= !accumulator[50];
      energy_zero <= (held_sum == '0);
    end
  end

  // the divider also reduces the advance of the code phase modulo L * 2^20,
  // with the modulus taken 15 places up so that 16 steps cover any advance.
  assign divider_start = (state == COMPUTE) && (step == (advancing ? ADVANCE_DIVIDE : STEP_DIVIDE));
  assign divider_dividend = advancing ? {7'd0, product[55:12]} : accumulator;
  assign divider_divisor = advancing ? {3'b0, code_length, 35'd0} : held_sum;

  loop_divider u_divider (
    .clock     (gated_clock),
    .reset_n   (reset_n),
    .start     (divider_start),
    .dividend  (divider_dividend),
    .divisor   (divider_divisor),
    .quotient  (quotient),
    .remainder (remainder)
  );

  assign code_magnitude = quotient[15] ? 15'h7fff : quotient[14:0];
  assign code_discriminator = energy_zero ? 16'sd0 : (early_ahead ? $signed({1'b0, code_magnitude}) : -$signed({1'b0, code_magnitude}));

  // carrier error first, then the differenced phase
  always_ff @(posedge gated_clock) begin
    cordic_start <= (state == COMPUTE) && !advancing && ((step_ahead == STEP_CARRIER_START) || (step_ahead == STEP_DIFFERENCE));
    cordic_quarter_turn <= (state == COMPUTE) && (step_ahead == STEP_DIFFERENCE);
  end

  // with both prompt pairs normalized, the larger of re and im has its top
  // bit between 45 and 49 unless both are 0, so their normalization to bit
  // 24 is a right shift by 21 to 25.
  assign real_magnitude = held_sum[50] ? -held_sum : held_sum;
  assign imaginary_magnitude = accumulator[50] ? -accumulator : accumulator;
  assign prompt_magnitude = real_magnitude | imaginary_magnitude;

  always_comb begin
    prompt_shift = 3'd0;
    for (int k = 1; k < 5; k++) begin
      if (prompt_magnitude[45 + k]) begin
        prompt_shift = 3'(k);
      end
    end
  end

  assign real_shifted = held_sum >>> (5'd21 + 5'(prompt_shift));
  assign imaginary_shifted = accumulator >>> (5'd21 + 5'(prompt_shift));
  assign cordic_x = cordic_quarter_turn ? real_shifted[26:0] : 27'(sum_first);
  assign cordic_y = cordic_quarter_turn ? imaginary_shifted[26:0] : 27'(sum_second);

  cordic_vector u_cordic (
    .clock        (gated_clock),
    .reset_n      (reset_n),
    .start        (cordic_start),
    .quarter_turn (cordic_quarter_turn),
    .x_in         (cordic_x),
    .y_in         (cordic_y),
    .angle        (angle)
  );

  // an advance parks the carrier rate and the code increment in the step
  // registers, which keeps the signal tables away from the multiplier inputs.
  always_ff @(posedge gated_clock) begin
    if (state == COMPUTE) begin
      if (advancing && (step == ADVANCE_RATES)) begin
        phase_step <= carrier_rate;
        code_step <= $signed({1'b0, code_inc_selected});
      end
      if (!advancing && (step == STEP_CARRIER_ERROR)) begin
        carrier_error <= angle;
        carrier_lock <= (angle > -16'sd4096) && (angle < 16'sd4096);
      end
      if (!advancing && (step == STEP_CODE_ERROR)) begin
        code_lock <= (code_discriminator > -16'sd8192) && (code_discriminator < 16'sd8192);
      end
      if (advancing ? (step == ADVANCE_PHASE_STEP) : (step == STEP_PHASE_STEP)) begin
        phase_step <= (advancing || (carrier_loop_enable && channel_enable)) ? product[31:0] : '0;
      end
      if (advancing ? (step == ADVANCE_PHASE_STEP) : (step == STEP_DOPPLER_STEP)) begin
        doppler_step <= (!advancing && carrier_loop_enable && channel_enable) ? product[31:0] : '0;
      end
      if (advancing ? (step == ADVANCE_CODE_STEP) : (step == STEP_CODE_STEP)) begin
        code_step <= advancing ? $signed({1'b0, remainder}) : 33'($signed(product[31:8]));
        code_apply <= advancing || (code_loop_enable && channel_enable);
      end
    end
  end

  context_update u_context_update (
    .clock        (gated_clock),
    .capture      (capture_reread),
    .read_data    (context_read_data),
    .update       (update),
    .phase_step   (phase_step),
    .doppler_step (doppler_step),
    .code_step    (code_step),
    .code_apply   (code_apply),
    .code_length  (code_length),
    .lock_write   (!advancing),
    .carrier_lock (carrier_lock),
    .code_lock    (code_lock),
    .context_word (context_write_data)
  );

  // phase history entry
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      history_request <= 1'b0;
      history_done <= 1'b0;
    end else if (fetch_start) begin
      history_request <= 1'b0;
      history_done <= 1'b0;
    end else if ((state == COMPUTE) && !advancing && (step == STEP_HISTORY)) begin
      history_request <= 1'b1;
    end else if (history_request && history_grant) begin
      history_request <= 1'b0;
      history_done <= 1'b1;
    end
  end

  assign history_address = {epoch_index_held, channel};
  assign history_data = {corrected, angle};

  // clock-bias filter at the epoch end
  assign filter_start = (state == FILTER) && (step == FILTER_START);
  assign filter_bias = (state == FILTER) && (step == FILTER_BIAS);
  assign filter_drift = (state == FILTER) && (step == FILTER_DRIFT);
  assign filter_finish = (state == FILTER) && (step == FILTER_END);

  clock_bias_filter u_clock_bias_filter (
    .clock            (clock),
    .gated_clock      (gated_clock),
    .reset_n          (reset_n),
    .measure_valid    (clock_measure_valid),
    .measure          (clock_measure),
    .filter_enable    (clock_filter_enable),
    .start            (filter_start),
    .bias_update      (filter_bias),
    .drift_update     (filter_drift),
    .finish           (filter_finish),
    .product          (product),
    .residual         (residual),
    .clock_bias       (clock_bias),
    .clock_drift      (clock_drift),
    .clock_step_valid (clock_step_valid),
    .clock_step       (clock_step)
  );

endmodule
