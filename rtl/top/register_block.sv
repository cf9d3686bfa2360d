module register_block
  import mica_pkg::*;
(
  input  logic                clock,
  input  logic                reset_n,
  input  logic                test_mode,

  // register port of the ring node
  input  logic                request_valid,
  input  logic                request_write,
  input  logic [15:0]         request_address,
  input  logic [63:0]         request_data,
  output logic                response_valid,
  output logic [1:0]          response_status,
  output logic [63:0]         response_data,

  // settings
  output logic [5:0]          control,
  output logic [15:0]         epoch_chunks,
  output logic [31:0]         carrier_gain,
  output logic [15:0]         code_gain,
  output logic [31:0]         clock_gain,
  output logic [39:0]         time_inc,
  output logic [3:0][31:0]    signal_offset,
  output logic [3:0][31:0]    signal_code_inc,
  output logic [3:0][11:0]    signal_length_m1,
  output logic [3:0]          signal_boc,
  output logic [3:0][23:0]    signal_ratio,
  output logic [3:0][3:0]     signal_spacing,

  // write strobes
  output logic                clock_measure_valid,
  output logic [31:0]         clock_measure,
  output logic                time_set_valid,
  output logic [63:0]         time_set_value,
  output logic                time_step_valid,
  output logic [63:0]         time_step_value,
  output logic                time_inc_valid,

  // staged context write
  output logic                stage_armed,
  output logic [6:0]          stage_channel,
  output logic [47:0]         stage_target,
  output logic [1:0][63:0]    stage_words,
  input  logic                stage_applied,
  input  logic                stage_late,

  // status and read-only values
  input  logic                capture_running,
  input  logic                narrow_selected,
  input  logic                change_busy,
  input  logic                loop_overrun,
  input  logic                chunk_overrun,
  input  logic                fifo_overflow,
  input  logic [31:0]         epoch_count,
  input  logic [47:0]         epoch_stamp,
  input  logic [63:0]         epoch_time,
  input  logic [63:0]         gap,
  input  logic [31:0]         clock_bias,
  input  logic [31:0]         clock_drift,
  input  logic [63:0]         time_now,

  // memories
  output logic                context_request,
  output logic                context_write,
  output logic                context_word,
  output logic [6:0]          context_channel,
  output logic [63:0]         context_write_data,
  input  logic                context_grant,
  input  logic                context_read_valid,
  input  logic [63:0]         context_read_data,
  output logic                history_request,
  output logic [10:0]         history_address,
  input  logic                history_grant,
  input  logic                history_read_valid,
  input  logic [38:0]         history_read_data,
  output logic                sum_request,
  output logic [2:0]          sum_tap,
  output logic [6:0]          sum_channel,
  output logic                sum_antenna,
  input  logic                sum_grant,
  input  logic                sum_read_valid,
  input  logic [63:0]         sum_read_data,
  output logic                code_request,
  output logic                code_write,
  output logic [1:0]          code_memory,
  output logic [7:0]          code_word,
  output logic [1:0]          code_quarter,
  output logic [63:0]         code_write_data,
  input  logic                code_grant,
  input  logic                code_read_valid,
  input  logic [63:0]         code_read_data
);

  localparam logic [63:0] IDENTITY = 64'h4d49434142420104;
  localparam logic [15:0] EPOCH_CHUNKS_RESET = 16'h2878;
  localparam logic [39:0] TIME_INC_RESET = 40'h37fa8d65b;

  // register addresses
  localparam logic [5:0] REGISTER_ID = 6'h00;
  localparam logic [5:0] REGISTER_CONTROL = 6'h01;
  localparam logic [5:0] REGISTER_STATUS = 6'h02;
  localparam logic [5:0] REGISTER_EPOCH_CHUNKS = 6'h03;
  localparam logic [5:0] REGISTER_EPOCH_COUNT = 6'h04;
  localparam logic [5:0] REGISTER_EPOCH_STAMP = 6'h05;
  localparam logic [5:0] REGISTER_EPOCH_TIME = 6'h06;
  localparam logic [5:0] REGISTER_GAP = 6'h07;
  localparam logic [5:0] REGISTER_CARRIER_GAIN = 6'h08;
  localparam logic [5:0] REGISTER_CODE_GAIN = 6'h09;
  localparam logic [5:0] REGISTER_CLOCK_GAIN = 6'h0a;
  localparam logic [5:0] REGISTER_CLOCK_MEAS = 6'h0b;
  localparam logic [5:0] REGISTER_CLOCK_STATE = 6'h0c;
  localparam logic [5:0] REGISTER_TIME_INC = 6'h0d;
  localparam logic [5:0] REGISTER_TIME_SET = 6'h0e;
  localparam logic [5:0] REGISTER_TIME_STEP = 6'h0f;
  localparam logic [5:0] REGISTER_TIME_NOW = 6'h10;
  localparam logic [5:0] REGISTER_STAGE_WORD0 = 6'h11;
  localparam logic [5:0] REGISTER_STAGE_WORD1 = 6'h12;
  localparam logic [5:0] REGISTER_STAGE_TARGET = 6'h13;
  localparam logic [5:0] REGISTER_STAGE_CONTROL = 6'h14;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_REGISTER,
    ACCESS_MEMORY,
    ACCESS_RESPOND
  } access_state_t;

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_REGISTER,
    TARGET_CONTEXT,
    TARGET_HISTORY,
    TARGET_SUM,
    TARGET_CODE
  } target_t;

  access_state_t state;
  logic write;
  logic [15:0] address;
  logic [63:0] data;
  target_t target;
  logic [5:0] offset;
  logic read_only;
  logic register_mapped;
  logic register_read_only;
  logic [63:0] register_value;
  logic register_write;
  logic memory_done;
  logic [63:0] memory_value;
  logic [2:0] status_sticky;
  logic stage_applied_flag;
  logic stage_late_flag;
  logic access_enable;
  logic access_clock;
  logic setting_enable;
  logic setting_clock;

  // access in flight
  assign access_enable = ~reset_n | request_valid | (state != ACCESS_IDLE);

  clock_gate u_access_gate (
    .clock       (clock),
    .enable      (access_enable),
    .test_enable (test_mode),
    .gated_clock (access_clock)
  );

  // writable registers, open for a write to one
  assign setting_enable = ~reset_n | register_write;

  clock_gate u_setting_gate (
    .clock       (clock),
    .enable      (setting_enable),
    .test_enable (test_mode),
    .gated_clock (setting_clock)
  );

  // request capture
  always_ff @(posedge access_clock) begin
    if (request_valid & (state == ACCESS_IDLE)) begin
      write <= request_write;
      address <= request_address;
      data <= request_data;
    end
  end

  // decode
  assign offset = address[5:0];

  always_comb begin
    register_mapped = 1'b0;
    register_read_only = 1'b0;
    if (address[15:6] == 10'd0) begin
      if (offset <= REGISTER_STAGE_CONTROL) begin
        register_mapped = 1'b1;
      end
      if (offset[5:3] == 3'b100) begin
        register_mapped = 1'b1;
      end
      case (offset)
        REGISTER_ID, REGISTER_EPOCH_COUNT, REGISTER_EPOCH_STAMP, REGISTER_EPOCH_TIME, REGISTER_GAP, REGISTER_CLOCK_STATE, REGISTER_TIME_NOW: begin
          register_read_only = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge access_clock) begin
    if (state == ACCESS_DECODE) begin
      target <= TARGET_NONE;
      read_only <= 1'b0;
      if (register_mapped) begin
        target <= TARGET_REGISTER;
        read_only <= register_read_only;
      end
      if (address[15:8] == 8'h10) begin
        target <= TARGET_CONTEXT;
      end
      if (address[15:11] == 5'b00100) begin
        target <= TARGET_HISTORY;
        read_only <= 1'b1;
      end
      if ((address[15:12] == 4'h3) & (address[11:8] < 4'(TAPS))) begin
        target <= TARGET_SUM;
        read_only <= 1'b1;
      end
      if ((address[15:12] == 4'h4) & (address[11:10] != 2'd3)) begin
        target <= TARGET_CODE;
      end
    end
  end

  // access sequence
  assign register_write = (state == ACCESS_REGISTER) & (target == TARGET_REGISTER) & write & ~read_only;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= ACCESS_IDLE;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (request_valid) begin
            state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          state <= ACCESS_REGISTER;
        end
        ACCESS_REGISTER: begin
          if ((target == TARGET_NONE) | (target == TARGET_REGISTER) | (write & read_only)) begin
            state <= ACCESS_RESPOND;
          end else begin
            state <= ACCESS_MEMORY;
          end
        end
        ACCESS_MEMORY: begin
          if (memory_done) begin
            state <= ACCESS_RESPOND;
          end
        end
        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // response
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= state == ACCESS_RESPOND;
    end
  end

  always_ff @(posedge access_clock) begin
    if (state == ACCESS_REGISTER) begin
      if ((target == TARGET_NONE) | (write & read_only)) begin
        response_status <= STATUS_NO_REGISTER;
      end else begin
        response_status <= STATUS_DONE;
      end
      if (write) begin
        response_data <= data;
      end else begin
        response_data <= register_value;
      end
    end else if ((state == ACCESS_MEMORY) & memory_done & ~write) begin
      response_data <= memory_value;
    end
  end

  // register read data
  always_comb begin
    register_value = '0;
    if (offset[5]) begin
      if (offset[0]) begin
        register_value = {20'd0, signal_spacing[offset[2:1]], signal_ratio[offset[2:1]], 3'd0, signal_boc[offset[2:1]], signal_length_m1[offset[2:1]]};
      end else begin
        register_value = {signal_code_inc[offset[2:1]], signal_offset[offset[2:1]]};
      end
    end else begin
      case (offset)
        REGISTER_ID: register_value = IDENTITY;
        REGISTER_CONTROL: register_value = 64'(control);
        REGISTER_STATUS: register_value = {53'd0, status_sticky, 5'd0, change_busy, narrow_selected, capture_running};
        REGISTER_EPOCH_CHUNKS: register_value = 64'(epoch_chunks);
        REGISTER_EPOCH_COUNT: register_value = 64'(epoch_count);
        REGISTER_EPOCH_STAMP: register_value = 64'(epoch_stamp);
        REGISTER_EPOCH_TIME: register_value = epoch_time;
        REGISTER_GAP: register_value = gap;
        REGISTER_CARRIER_GAIN: register_value = 64'(carrier_gain);
        REGISTER_CODE_GAIN: register_value = 64'(code_gain);
        REGISTER_CLOCK_GAIN: register_value = 64'(clock_gain);
        REGISTER_CLOCK_STATE: register_value = {clock_drift, clock_bias};
        REGISTER_TIME_INC: register_value = 64'(time_inc);
        REGISTER_TIME_NOW: register_value = time_now;
        REGISTER_STAGE_WORD0: register_value = stage_words[0];
        REGISTER_STAGE_WORD1: register_value = stage_words[1];
        REGISTER_STAGE_TARGET: register_value = 64'(stage_target);
        REGISTER_STAGE_CONTROL: register_value = {53'd0, stage_late_flag, stage_applied_flag, stage_armed, 1'b0, stage_channel};
        default: register_value = '0;
      endcase
    end
  end

  // writable registers
  always_ff @(posedge setting_clock) begin
    if (!reset_n) begin
      control <= '0;
      epoch_chunks <= EPOCH_CHUNKS_RESET;
      carrier_gain <= '0;
      code_gain <= '0;
      clock_gain <= '0;
      time_inc <= TIME_INC_RESET;
      stage_words <= '0;
      stage_target <= '0;
      stage_channel <= '0;
      signal_offset <= '0;
      signal_code_inc <= '0;
      signal_length_m1 <= '0;
      signal_boc <= '0;
      signal_ratio <= '0;
      signal_spacing <= '0;
    end else if (register_write) begin
      if (offset[5]) begin
        if (offset[0]) begin
          signal_length_m1[offset[2:1]] <= data[11:0];
          signal_boc[offset[2:1]] <= data[12];
          signal_ratio[offset[2:1]] <= data[39:16];
          signal_spacing[offset[2:1]] <= data[43:40];
        end else begin
          signal_offset[offset[2:1]] <= data[31:0];
          signal_code_inc[offset[2:1]] <= data[63:32];
        end
      end else begin
        case (offset)
          REGISTER_CONTROL: control <= data[5:0];
          REGISTER_EPOCH_CHUNKS: epoch_chunks <= data[15:0];
          REGISTER_CARRIER_GAIN: carrier_gain <= data[31:0];
          REGISTER_CODE_GAIN: code_gain <= data[15:0];
          REGISTER_CLOCK_GAIN: clock_gain <= data[31:0];
          REGISTER_TIME_INC: time_inc <= data[39:0];
          REGISTER_STAGE_WORD0: stage_words[0] <= data;
          REGISTER_STAGE_WORD1: stage_words[1] <= data;
          REGISTER_STAGE_TARGET: stage_target <= data[47:0];
          REGISTER_STAGE_CONTROL: stage_channel <= data[6:0];
          default: begin
          end
        endcase
      end
    end
  end

  // write strobes
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      clock_measure_valid <= 1'b0;
      time_set_valid <= 1'b0;
      time_step_valid <= 1'b0;
      time_inc_valid <= 1'b0;
    end else begin
      clock_measure_valid <= register_write & (offset == REGISTER_CLOCK_MEAS);
      time_set_valid <= register_write & (offset == REGISTER_TIME_SET);
      time_step_valid <= register_write & (offset == REGISTER_TIME_STEP);
      time_inc_valid <= register_write & (offset == REGISTER_TIME_INC);
    end
  end

  // the written data stays in the request register until the next access
  assign clock_measure = data[31:0];
  assign time_set_value = data;
  assign time_step_value = data;

  // sticky status bits, set wins over a clear in the same cycle
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      status_sticky <= 3'b000;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if ((register_write & (offset == REGISTER_STATUS)) & data[8 + i]) begin
          status_sticky[i] <= 1'b0;
        end
      end
      if (loop_overrun) begin
        status_sticky[0] <= 1'b1;
      end
      if (chunk_overrun) begin
        status_sticky[1] <= 1'b1;
      end
      if (fifo_overflow) begin
        status_sticky[2] <= 1'b1;
      end
    end
  end

  // staged write control: arming clears the result of the last one
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_armed <= 1'b0;
      stage_applied_flag <= 1'b0;
      stage_late_flag <= 1'b0;
    end else if (register_write & (offset == REGISTER_STAGE_CONTROL) & data[8]) begin
      stage_armed <= 1'b1;
      stage_applied_flag <= 1'b0;
      stage_late_flag <= 1'b0;
    end else if (stage_applied) begin
      stage_armed <= 1'b0;
      stage_applied_flag <= 1'b1;
    end else if (stage_late) begin
      stage_armed <= 1'b0;
      stage_late_flag <= 1'b1;
    end
  end

  // memory accesses
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      context_request <= 1'b0;
      history_request <= 1'b0;
      sum_request <= 1'b0;
      code_request <= 1'b0;
    end else if ((state == ACCESS_REGISTER) & ~(write & read_only)) begin
      context_request <= target == TARGET_CONTEXT;
      history_request <= target == TARGET_HISTORY;
      sum_request <= target == TARGET_SUM;
      code_request <= target == TARGET_CODE;
    end else begin
      if (context_grant) begin
        context_request <= 1'b0;
      end
      if (history_grant) begin
        history_request <= 1'b0;
      end
      if (sum_grant) begin
        sum_request <= 1'b0;
      end
      if (code_grant) begin
        code_request <= 1'b0;
      end
    end
  end

  assign context_write = write;
  assign context_word = address[0];
  assign context_channel = address[7:1];
  assign context_write_data = data;
  assign history_address = address[10:0];
  assign sum_tap = address[10:8];
  assign sum_channel = address[7:1];
  assign sum_antenna = address[0];
  assign code_write = write;
  assign code_memory = address[11:10];
  assign code_word = address[9:2];
  assign code_quarter = address[1:0];
  assign code_write_data = data;

  always_comb begin
    memory_done = 1'b0;
    memory_value = '0;
    case (target)
      TARGET_CONTEXT: begin
        memory_done = write ? context_grant : context_read_valid;
        memory_value = context_read_data;
      end
      TARGET_HISTORY: begin
        memory_done = history_read_valid;
        memory_value = 64'(history_read_data);
      end
      TARGET_SUM: begin
        memory_done = sum_read_valid;
        memory_value = sum_read_data;
      end
      TARGET_CODE: begin
        memory_done = write ? code_grant : code_read_valid;
        memory_value = code_read_data;
      end
      default: begin
      end
    endcase
  end

endmodule
