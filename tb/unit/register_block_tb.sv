`timescale 1ns / 1ps

module register_block_tb;
  import mica_pkg::*;

  logic clock = 1'b0;
  logic reset_n = 1'b0;

  // register port
  logic request_valid = 1'b0;
  logic request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [63:0] request_data = '0;
  logic response_valid;
  logic [1:0] response_status;
  logic [63:0] response_data;

  // settings and strobes
  logic [5:0] control;
  logic [15:0] epoch_chunks;
  logic [31:0] carrier_gain;
  logic [15:0] code_gain;
  logic [31:0] clock_gain;
  logic [39:0] time_inc;
  logic [3:0][31:0] signal_offset;
  logic [3:0][31:0] signal_code_inc;
  logic [3:0][11:0] signal_length_m1;
  logic [3:0] signal_boc;
  logic [3:0][23:0] signal_ratio;
  logic [3:0][3:0] signal_spacing;
  logic clock_measure_valid;
  logic [31:0] clock_measure;
  logic time_set_valid;
  logic [63:0] time_set_value;
  logic time_step_valid;
  logic [63:0] time_step_value;
  logic time_inc_valid;
  logic stage_armed;
  logic [6:0] stage_channel;
  logic [47:0] stage_target;
  logic [1:0][63:0] stage_words;
  logic stage_applied = 1'b0;
  logic stage_late = 1'b0;

  // status and read-only inputs
  logic capture_running = 1'b0;
  logic narrow_selected = 1'b0;
  logic change_busy = 1'b0;
  logic loop_overrun = 1'b0;
  logic chunk_overrun = 1'b0;
  logic fifo_overflow = 1'b0;
  logic [31:0] epoch_count = 32'h1234_5678;
  logic [47:0] epoch_stamp = 48'h0a0b_0c0d_0e0f;
  logic [63:0] epoch_time = 64'h1111_2222_3333_4444;
  logic [63:0] gap = 64'h0000_0007_0000_1d4c;
  logic [31:0] clock_bias = 32'hfffe_0001;
  logic [31:0] clock_drift = 32'h0000_0123;
  logic [63:0] time_now = 64'h5555_6666_7777_8888;

  // ring ports of the memory units
  logic context_request;
  logic context_write;
  logic context_word;
  logic [6:0] context_channel;
  logic [63:0] context_write_data;
  logic context_grant;
  logic context_read_valid;
  logic [63:0] context_read_data;
  logic history_request;
  logic [10:0] history_address;
  logic history_grant;
  logic history_read_valid;
  logic [38:0] history_read_data;
  logic sum_request;
  logic [2:0] sum_tap;
  logic [6:0] sum_channel;
  logic sum_antenna;
  logic sum_grant;
  logic sum_read_valid;
  logic [63:0] sum_read_data;
  logic code_request;
  logic code_write;
  logic [1:0] code_memory;
  logic [7:0] code_word;
  logic [1:0] code_quarter;
  logic [63:0] code_write_data;
  logic code_grant;
  logic code_read_valid;
  logic [63:0] code_read_data;

  // memory pins
  logic [1:0] context_enable;
  logic [1:0] context_ram_write;
  logic [6:0] context_address;
  logic [1:0][63:0] context_ram_write_data;
  logic [1:0][63:0] context_ram_read_data;
  logic [TAPS-1:0] sum_enable;
  logic [TAPS-1:0] sum_ram_write;
  logic [TAPS-1:0][7:0] sum_address;
  logic [TAPS-1:0][63:0] sum_ram_write_data;
  logic [TAPS-1:0][63:0] sum_ram_read_data;
  logic [2:0] code_enable;
  logic [2:0] code_ram_write;
  logic [7:0] code_address;
  logic [255:0] code_ram_write_data;
  logic [2:0][255:0] code_ram_read_data;
  logic history_enable;
  logic history_ram_write;
  logic [10:0] history_ram_address;
  logic [38:0] history_ram_write_data;
  logic [38:0] history_ram_read_data;

  // loop processor side, idle unless a test drives it
  logic loop_context_request = 1'b0;
  logic loop_context_grant;
  logic loop_context_read_valid;
  logic [127:0] loop_context_read_data;
  logic loop_history_request = 1'b0;
  logic [10:0] loop_history_address = '0;
  logic [38:0] loop_history_data = '0;
  logic loop_history_grant;
  logic loop_sum_grant;
  logic loop_sum_read_valid;
  logic [63:0] loop_sum_read_data;
  logic context_reserved = 1'b0;
  logic [63:0] code_window;

  event preload_sums;
  int errors = 0;
  int checks = 0;
  int clock_measure_count = 0;
  int time_set_count = 0;
  int time_step_count = 0;

  register_block dut (
    .clock               (clock),
    .reset_n             (reset_n),
    .test_mode           (1'b0),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .response_valid      (response_valid),
    .response_status     (response_status),
    .response_data       (response_data),
    .control             (control),
    .epoch_chunks        (epoch_chunks),
    .carrier_gain        (carrier_gain),
    .code_gain           (code_gain),
    .clock_gain          (clock_gain),
    .time_inc            (time_inc),
    .signal_offset       (signal_offset),
    .signal_code_inc     (signal_code_inc),
    .signal_length_m1    (signal_length_m1),
    .signal_boc          (signal_boc),
    .signal_ratio        (signal_ratio),
    .signal_spacing      (signal_spacing),
    .clock_measure_valid (clock_measure_valid),
    .clock_measure       (clock_measure),
    .time_set_valid      (time_set_valid),
    .time_set_value      (time_set_value),
    .time_step_valid     (time_step_valid),
    .time_step_value     (time_step_value),
    .time_inc_valid      (time_inc_valid),
    .stage_armed         (stage_armed),
    .stage_channel       (stage_channel),
    .stage_target        (stage_target),
    .stage_words         (stage_words),
    .stage_applied       (stage_applied),
    .stage_late          (stage_late),
    .capture_running     (capture_running),
    .narrow_selected     (narrow_selected),
    .change_busy         (change_busy),
    .loop_overrun        (loop_overrun),
    .chunk_overrun       (chunk_overrun),
    .fifo_overflow       (fifo_overflow),
    .epoch_count         (epoch_count),
    .epoch_stamp         (epoch_stamp),
    .epoch_time          (epoch_time),
    .gap                 (gap),
    .clock_bias          (clock_bias),
    .clock_drift         (clock_drift),
    .time_now            (time_now),
    .context_request     (context_request),
    .context_write       (context_write),
    .context_word        (context_word),
    .context_channel     (context_channel),
    .context_write_data  (context_write_data),
    .context_grant       (context_grant),
    .context_read_valid  (context_read_valid),
    .context_read_data   (context_read_data),
    .history_request     (history_request),
    .history_address     (history_address),
    .history_grant       (history_grant),
    .history_read_valid  (history_read_valid),
    .history_read_data   (history_read_data),
    .sum_request         (sum_request),
    .sum_tap             (sum_tap),
    .sum_channel         (sum_channel),
    .sum_antenna         (sum_antenna),
    .sum_grant           (sum_grant),
    .sum_read_valid      (sum_read_valid),
    .sum_read_data       (sum_read_data),
    .code_request        (code_request),
    .code_write          (code_write),
    .code_memory         (code_memory),
    .code_word           (code_word),
    .code_quarter        (code_quarter),
    .code_write_data     (code_write_data),
    .code_grant          (code_grant),
    .code_read_valid     (code_read_valid),
    .code_read_data      (code_read_data)
  );

  // the same register block with its gates held open, compared on every edge,
  // and every write strobe high for one cycle at a time
  logic open_response_valid;
  logic [1:0] open_response_status;
  logic [63:0] open_response_data;
  logic [5:0] open_control;
  logic [15:0] open_epoch_chunks;
  logic [31:0] open_carrier_gain;
  logic [15:0] open_code_gain;
  logic [31:0] open_clock_gain;
  logic [39:0] open_time_inc;
  logic [3:0][31:0] open_signal_offset;
  logic [3:0][31:0] open_signal_code_inc;
  logic [3:0][11:0] open_signal_length_m1;
  logic [3:0] open_signal_boc;
  logic [3:0][23:0] open_signal_ratio;
  logic [3:0][3:0] open_signal_spacing;
  logic open_clock_measure_valid;
  logic [31:0] open_clock_measure;
  logic open_time_set_valid;
  logic [63:0] open_time_set_value;
  logic open_time_step_valid;
  logic [63:0] open_time_step_value;
  logic open_time_inc_valid;
  logic open_stage_armed;
  logic [6:0] open_stage_channel;
  logic [47:0] open_stage_target;
  logic [1:0][63:0] open_stage_words;
  logic open_context_request;
  logic open_context_write;
  logic open_context_word;
  logic [6:0] open_context_channel;
  logic [63:0] open_context_write_data;
  logic open_history_request;
  logic [10:0] open_history_address;
  logic open_sum_request;
  logic [2:0] open_sum_tap;
  logic [6:0] open_sum_channel;
  logic open_sum_antenna;
  logic open_code_request;
  logic open_code_write;
  logic [1:0] open_code_memory;
  logic [7:0] open_code_word;
  logic [1:0] open_code_quarter;
  logic [63:0] open_code_write_data;
  int gate_errors = 0;
  int gate_closed = 0;
  int strobe_errors = 0;

  register_block open_gate (
    .clock               (clock),
    .reset_n             (reset_n),
    .test_mode           (1'b1),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .response_valid      (open_response_valid),
    .response_status     (open_response_status),
    .response_data       (open_response_data),
    .control             (open_control),
    .epoch_chunks        (open_epoch_chunks),
    .carrier_gain        (open_carrier_gain),
    .code_gain           (open_code_gain),
    .clock_gain          (open_clock_gain),
    .time_inc            (open_time_inc),
    .signal_offset       (open_signal_offset),
    .signal_code_inc     (open_signal_code_inc),
    .signal_length_m1    (open_signal_length_m1),
    .signal_boc          (open_signal_boc),
    .signal_ratio        (open_signal_ratio),
    .signal_spacing      (open_signal_spacing),
    .clock_measure_valid (open_clock_measure_valid),
    .clock_measure       (open_clock_measure),
    .time_set_valid      (open_time_set_valid),
    .time_set_value      (open_time_set_value),
    .time_step_valid     (open_time_step_valid),
    .time_step_value     (open_time_step_value),
    .time_inc_valid      (open_time_inc_valid),
    .stage_armed         (open_stage_armed),
    .stage_channel       (open_stage_channel),
    .stage_target        (open_stage_target),
    .stage_words         (open_stage_words),
    .stage_applied       (stage_applied),
    .stage_late          (stage_late),
    .capture_running     (capture_running),
    .narrow_selected     (narrow_selected),
    .change_busy         (change_busy),
    .loop_overrun        (loop_overrun),
    .chunk_overrun       (chunk_overrun),
    .fifo_overflow       (fifo_overflow),
    .epoch_count         (epoch_count),
    .epoch_stamp         (epoch_stamp),
    .epoch_time          (epoch_time),
    .gap                 (gap),
    .clock_bias          (clock_bias),
    .clock_drift         (clock_drift),
    .time_now            (time_now),
    .context_request     (open_context_request),
    .context_write       (open_context_write),
    .context_word        (open_context_word),
    .context_channel     (open_context_channel),
    .context_write_data  (open_context_write_data),
    .context_grant       (context_grant),
    .context_read_valid  (context_read_valid),
    .context_read_data   (context_read_data),
    .history_request     (open_history_request),
    .history_address     (open_history_address),
    .history_grant       (history_grant),
    .history_read_valid  (history_read_valid),
    .history_read_data   (history_read_data),
    .sum_request         (open_sum_request),
    .sum_tap             (open_sum_tap),
    .sum_channel         (open_sum_channel),
    .sum_antenna         (open_sum_antenna),
    .sum_grant           (sum_grant),
    .sum_read_valid      (sum_read_valid),
    .sum_read_data       (sum_read_data),
    .code_request        (open_code_request),
    .code_write          (open_code_write),
    .code_memory         (open_code_memory),
    .code_word           (open_code_word),
    .code_quarter        (open_code_quarter),
    .code_write_data     (open_code_write_data),
    .code_grant          (code_grant),
    .code_read_valid     (code_read_valid),
    .code_read_data      (code_read_data)
  );

  always @(negedge clock) begin
    if (reset_n === 1'b1) begin
      if (dut.access_enable === 1'b0 && dut.setting_enable === 1'b0) begin
        gate_closed++;
      end
      if ({response_valid, response_status, response_data, control, epoch_chunks, carrier_gain, code_gain,
          clock_gain, time_inc, signal_offset, signal_code_inc, signal_length_m1, signal_boc, signal_ratio,
          signal_spacing, clock_measure_valid, clock_measure, time_set_valid, time_set_value,
          time_step_valid, time_step_value, time_inc_valid, stage_armed, stage_channel, stage_target,
          stage_words, context_request, context_write, context_word, context_channel, context_write_data,
          history_request, history_address, sum_request, sum_tap, sum_channel, sum_antenna, code_request,
          code_write, code_memory, code_word, code_quarter, code_write_data}
          !== {open_response_valid, open_response_status, open_response_data, open_control, open_epoch_chunks,
              open_carrier_gain, open_code_gain, open_clock_gain, open_time_inc, open_signal_offset,
              open_signal_code_inc, open_signal_length_m1, open_signal_boc, open_signal_ratio,
              open_signal_spacing, open_clock_measure_valid, open_clock_measure, open_time_set_valid,
              open_time_set_value, open_time_step_valid, open_time_step_value, open_time_inc_valid,
              open_stage_armed, open_stage_channel, open_stage_target, open_stage_words,
              open_context_request, open_context_write, open_context_word, open_context_channel,
              open_context_write_data, open_history_request, open_history_address, open_sum_request,
              open_sum_tap, open_sum_channel, open_sum_antenna, open_code_request, open_code_write,
              open_code_memory, open_code_word, open_code_quarter, open_code_write_data}) begin
        if (gate_errors < 10) begin
          $error("gated register block differs from the open one at %0t", $time);
        end
        gate_errors++;
      end
    end
  end

  logic [3:0] strobes_before = '0;

  always @(posedge clock) begin
    if (reset_n === 1'b1 && ((strobes_before & {clock_measure_valid, time_set_valid, time_step_valid, time_inc_valid}) != 4'd0)) begin
      $error("a write strobe stayed high for a second cycle");
      strobe_errors++;
    end
    strobes_before <= {clock_measure_valid, time_set_valid, time_step_valid, time_inc_valid};
  end

  context_unit u_context (
    .clock           (clock),
    .reset_n         (reset_n),
    .test_mode       (1'b0),
    .ram_enable      (context_enable),
    .ram_write       (context_ram_write),
    .ram_address     (context_address),
    .ram_write_data  (context_ram_write_data),
    .ram_read_data   (context_ram_read_data),
    .reserved        (context_reserved),
    .new_read        (1'b0),
    .new_channel     (7'd0),
    .merge_read      (1'b0),
    .merge_write     (1'b0),
    .merge_channel   (7'd0),
    .capture_carrier (1'b0),
    .capture_engine  (3'd0),
    .store_data      ('0),
    .stage_write     (1'b0),
    .stage_channel   (7'd0),
    .stage_words     ('0),
    .loop_request    (loop_context_request),
    .loop_write      (1'b0),
    .loop_channel    (7'd9),
    .loop_write_data ('0),
    .loop_grant      (loop_context_grant),
    .loop_read_valid (loop_context_read_valid),
    .loop_read_data  (loop_context_read_data),
    .ring_request    (context_request),
    .ring_write      (context_write),
    .ring_word       (context_word),
    .ring_channel    (context_channel),
    .ring_write_data (context_write_data),
    .ring_grant      (context_grant),
    .ring_read_valid (context_read_valid),
    .ring_read_data  (context_read_data)
  );

  context_ram u_context_ram0 (
    .clock      (clock),
    .reset_n    (reset_n),
    .test_mode  (1'b0),
    .enable     (context_enable[0]),
    .write      (context_ram_write[0]),
    .address    (context_address),
    .write_data (context_ram_write_data[0]),
    .read_data  (context_ram_read_data[0])
  );

  context_ram u_context_ram1 (
    .clock      (clock),
    .reset_n    (reset_n),
    .test_mode  (1'b0),
    .enable     (context_enable[1]),
    .write      (context_ram_write[1]),
    .address    (context_address),
    .write_data (context_ram_write_data[1]),
    .read_data  (context_ram_read_data[1])
  );

  sum_unit u_sums (
    .clock              (clock),
    .reset_n            (reset_n),
    .test_mode          (1'b0),
    .ram_enable         (sum_enable),
    .ram_write          (sum_ram_write),
    .ram_address        (sum_address),
    .ram_write_data     (sum_ram_write_data),
    .ram_read_data      (sum_ram_read_data),
    .reserved           (1'b0),
    .turn_read          ('0),
    .turn_read_address  ('0),
    .turn_capture       ('0),
    .turn_write         ('0),
    .turn_write_address ('0),
    .turn_engine        ('0),
    .store_data         ('0),
    .loop_request       (1'b0),
    .loop_tap           (3'd0),
    .loop_channel       (7'd0),
    .loop_antenna       (1'b0),
    .loop_grant         (loop_sum_grant),
    .loop_read_valid    (loop_sum_read_valid),
    .loop_read_data     (loop_sum_read_data),
    .ring_request       (sum_request),
    .ring_tap           (sum_tap),
    .ring_channel       (sum_channel),
    .ring_antenna       (sum_antenna),
    .ring_grant         (sum_grant),
    .ring_read_valid    (sum_read_valid),
    .ring_read_data     (sum_read_data)
  );

  for (genvar k = 0; k < TAPS; k++) begin : g_sum
    sum_ram u_sum_ram (
      .clock      (clock),
      .reset_n    (reset_n),
      .test_mode  (1'b0),
      .enable     (sum_enable[k]),
      .write      (sum_ram_write[k]),
      .address    (sum_address[k]),
      .write_data (sum_ram_write_data[k]),
      .read_data  (sum_ram_read_data[k])
    );

    always @(preload_sums) begin
      u_sum_ram.u_macro.mem[8'(2 * 40 + 1)] = {32'(k + 100), 32'(k + 200)};
    end
  end

  code_unit u_code (
    .clock           (clock),
    .reset_n         (reset_n),
    .test_mode       (1'b0),
    .ram_enable      (code_enable),
    .ram_write       (code_ram_write),
    .ram_address     (code_address),
    .ram_write_data  (code_ram_write_data),
    .ram_read_data   (code_ram_read_data),
    .reserved        (1'b0),
    .fetch           (1'b0),
    .fetch_select    (6'd0),
    .fetch_index     (12'd0),
    .fetch_length_m1 (12'd0),
    .window          (code_window),
    .ring_request    (code_request),
    .ring_write      (code_write),
    .ring_memory     (code_memory),
    .ring_word       (code_word),
    .ring_quarter    (code_quarter),
    .ring_write_data (code_write_data),
    .ring_grant      (code_grant),
    .ring_read_valid (code_read_valid),
    .ring_read_data  (code_read_data)
  );

  for (genvar m = 0; m < 3; m++) begin : g_code
    code_ram u_code_ram (
      .clock      (clock),
      .reset_n    (reset_n),
      .test_mode  (1'b0),
      .enable     (code_enable[m]),
      .write      (code_ram_write[m]),
      .address    (code_address),
      .write_data (code_ram_write_data),
      .read_data  (code_ram_read_data[m])
    );
  end

  history_unit u_history (
    .clock           (clock),
    .reset_n         (reset_n),
    .test_mode       (1'b0),
    .ram_enable      (history_enable),
    .ram_write       (history_ram_write),
    .ram_address     (history_ram_address),
    .ram_write_data  (history_ram_write_data),
    .ram_read_data   (history_ram_read_data),
    .loop_request    (loop_history_request),
    .loop_address    (loop_history_address),
    .loop_data       (loop_history_data),
    .loop_grant      (loop_history_grant),
    .ring_request    (history_request),
    .ring_address    (history_address),
    .ring_grant      (history_grant),
    .ring_read_valid (history_read_valid),
    .ring_read_data  (history_read_data)
  );

  history_ram u_history_ram (
    .clock      (clock),
    .reset_n    (reset_n),
    .test_mode  (1'b0),
    .enable     (history_enable),
    .write      (history_ram_write),
    .address    (history_ram_address),
    .write_data (history_ram_write_data),
    .read_data  (history_ram_read_data)
  );

  always #0.5 clock = ~clock;

  // values are taken with their strobes
  logic [31:0] clock_measure_seen;
  logic [63:0] time_set_seen;
  logic [63:0] time_step_seen;

  always @(posedge clock) begin
    if (clock_measure_valid) begin
      clock_measure_count++;
      clock_measure_seen = clock_measure;
    end
    if (time_set_valid) begin
      time_set_count++;
      time_set_seen = time_set_value;
    end
    if (time_step_valid) begin
      time_step_count++;
      time_step_seen = time_step_value;
    end
  end

  // one access, as the ring node presents it
  task automatic access(input logic write, input logic [15:0] address, input logic [63:0] data, output logic [1:0] status, output logic [63:0] read);
    int wait_cycles;
    @(negedge clock);
    request_write = write;
    request_address = address;
    request_data = data;
    request_valid = 1'b1;
    @(negedge clock);
    request_valid = 1'b0;
    wait_cycles = 0;
    while (!response_valid) begin
      @(negedge clock);
      wait_cycles++;
      if (wait_cycles > 200) begin
        errors++;
        $display("ERROR no response to %s %04h", write ? "write" : "read", address);
        status = 2'bxx;
        read = 'x;
        return;
      end
    end
    status = response_status;
    read = response_data;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [63:0] value, input logic [1:0] status_expected = STATUS_DONE);
    logic [1:0] status;
    logic [63:0] read;
    access(1'b0, address, '0, status, read);
    checks++;
    if ((status !== status_expected) || ((status_expected == STATUS_DONE) && (read !== value))) begin
      errors++;
      $display("ERROR read %04h: status %0d data %016h, expected status %0d data %016h", address, status, read, status_expected, value);
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [63:0] value, input logic [1:0] status_expected = STATUS_DONE);
    logic [1:0] status;
    logic [63:0] read;
    access(1'b1, address, value, status, read);
    checks++;
    if (status !== status_expected) begin
      errors++;
      $display("ERROR write %04h: status %0d, expected %0d", address, status, status_expected);
    end
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clock);
    signal = 1'b1;
    @(negedge clock);
    signal = 1'b0;
  endtask

  initial begin
    logic [63:0] value;
    logic [255:0] code_before;

    repeat (4) @(negedge clock);
    reset_n = 1'b1;

    // identity and reset values
    expect_read(16'h0000, 64'h4d49434142420104);
    expect_read(16'h0001, 64'd0);
    expect_read(16'h0003, 64'h2878);
    expect_read(16'h000d, 64'h37fa8d65b);
    expect_read(16'h0014, 64'd0);

    // read-write registers keep their own width
    expect_write(16'h0001, 64'hffff_ffff_ffff_ffff);
    expect_read(16'h0001, 64'h3f);
    if (control !== 6'h3f) begin
      errors++;
      $display("ERROR control output %02h", control);
    end
    expect_write(16'h0001, 64'h5);
    expect_read(16'h0001, 64'h5);
    expect_write(16'h0003, 64'hffff_ffff_0000_0a01);
    expect_read(16'h0003, 64'h0a01);
    expect_write(16'h0008, 64'hffff_ffff_8765_4321);
    expect_read(16'h0008, 64'h8765_4321);
    expect_write(16'h0009, 64'hffff_ffff_ffff_8001);
    expect_read(16'h0009, 64'h8001);
    expect_write(16'h000a, 64'h1_0002_0003);
    expect_read(16'h000a, 64'h0002_0003);
    expect_write(16'h000d, 64'hffff_ff12_3456_789a);
    expect_read(16'h000d, 64'h12_3456_789a);
    expect_write(16'h0011, 64'h0123_4567_89ab_cdef);
    expect_read(16'h0011, 64'h0123_4567_89ab_cdef);
    expect_write(16'h0012, 64'hfedc_ba98_7654_3210);
    expect_read(16'h0012, 64'hfedc_ba98_7654_3210);
    expect_write(16'h0013, 64'hffff_0000_0000_0042);
    expect_read(16'h0013, 64'h0000_0000_0000_0042);
    if ((stage_words[0] !== 64'h0123_4567_89ab_cdef) || (stage_target !== 48'h42)) begin
      errors++;
      $display("ERROR stage outputs %016h %012h", stage_words[0], stage_target);
    end

    // signal table
    for (int t = 0; t < 4; t++) begin
      expect_write(16'(16'h0020 + 2 * t), {32'(t + 1), 32'(32'h1000_0000 * (t + 1))});
      expect_write(16'(16'h0021 + 2 * t), 64'hffff_fabc_defe_d3ff ^ 64'(t));
    end
    for (int t = 0; t < 4; t++) begin
      expect_read(16'(16'h0020 + 2 * t), {32'(t + 1), 32'(32'h1000_0000 * (t + 1))});
      value = 64'hffff_fabc_defe_d3ff ^ 64'(t);
      expect_read(16'(16'h0021 + 2 * t), value & 64'h0000_0fff_ffff_1fff);
    end
    if ((signal_length_m1[2] !== 12'h3fd) || (signal_ratio[1] !== 24'hbcdefe) || (signal_spacing[3] !== 4'ha) || (signal_boc[0] !== 1'b1)) begin
      errors++;
      $display("ERROR signal table outputs");
    end

    // read-only registers
    expect_read(16'h0004, 64'h1234_5678);
    expect_read(16'h0005, 64'h0a0b_0c0d_0e0f);
    expect_read(16'h0006, 64'h1111_2222_3333_4444);
    expect_read(16'h0007, 64'h0000_0007_0000_1d4c);
    expect_read(16'h000c, 64'h0000_0123_fffe_0001);
    expect_read(16'h0010, 64'h5555_6666_7777_8888);
    expect_write(16'h0000, 64'd1, STATUS_NO_REGISTER);
    expect_write(16'h0004, 64'd1, STATUS_NO_REGISTER);
    expect_write(16'h0005, 64'd1, STATUS_NO_REGISTER);
    expect_write(16'h0006, 64'd1, STATUS_NO_REGISTER);
    expect_write(16'h0007, 64'd1, STATUS_NO_REGISTER);
    expect_write(16'h000c, 64'd1, STATUS_NO_REGISTER);
    expect_write(16'h0010, 64'd1, STATUS_NO_REGISTER);
    expect_read(16'h0000, 64'h4d49434142420104);

    // write-only registers give pulses and read as zero
    expect_write(16'h000b, 64'h0000_0000_fedc_ba98);
    expect_write(16'h000e, 64'h0000_0001_8000_0000);
    expect_write(16'h000f, 64'hffff_ffff_ffff_fff0);
    expect_read(16'h000b, 64'd0);
    expect_read(16'h000e, 64'd0);
    expect_read(16'h000f, 64'd0);
    if ((clock_measure_count != 1) || (clock_measure_seen !== 32'hfedc_ba98) || (time_set_count != 1) || (time_set_seen !== 64'h0000_0001_8000_0000) || (time_step_count != 1) || (time_step_seen !== 64'hffff_ffff_ffff_fff0)) begin
      errors++;
      $display("ERROR write strobes: %0d %0d %0d", clock_measure_count, time_set_count, time_step_count);
    end

    // status: live bits and write-one-to-clear sticky bits
    capture_running = 1'b1;
    change_busy = 1'b1;
    expect_read(16'h0002, 64'h5);
    pulse(loop_overrun);
    pulse(chunk_overrun);
    pulse(fifo_overflow);
    expect_read(16'h0002, 64'h705);
    expect_write(16'h0002, 64'h200);
    expect_read(16'h0002, 64'h505);
    expect_write(16'h0002, 64'hffff_fffa);
    expect_read(16'h0002, 64'h5);
    narrow_selected = 1'b1;
    capture_running = 1'b0;
    change_busy = 1'b0;
    expect_read(16'h0002, 64'h2);

    // staged write control
    expect_write(16'h0014, 64'h0000_0000_0000_0105);
    expect_read(16'h0014, 64'h0000_0000_0000_0105);
    if (!stage_armed || (stage_channel !== 7'd5)) begin
      errors++;
      $display("ERROR stage not armed");
    end
    pulse(stage_applied);
    expect_read(16'h0014, 64'h0000_0000_0000_0205);
    expect_write(16'h0014, 64'h0000_0000_0000_0107);
    expect_read(16'h0014, 64'h0000_0000_0000_0107);
    pulse(stage_late);
    expect_read(16'h0014, 64'h0000_0000_0000_0407);
    expect_write(16'h0014, 64'h0000_0000_0000_0009);
    expect_read(16'h0014, 64'h0000_0000_0000_0409);

    // unmapped addresses
    expect_read(16'h0015, '0, STATUS_NO_REGISTER);
    expect_read(16'h001f, '0, STATUS_NO_REGISTER);
    expect_read(16'h0028, '0, STATUS_NO_REGISTER);
    expect_read(16'h0040, '0, STATUS_NO_REGISTER);
    expect_write(16'h0100, 64'd1, STATUS_NO_REGISTER);
    expect_read(16'h0fff, '0, STATUS_NO_REGISTER);
    expect_read(16'h1100, '0, STATUS_NO_REGISTER);
    expect_read(16'h2800, '0, STATUS_NO_REGISTER);
    expect_read(16'(16'h3000 + 256 * TAPS), '0, STATUS_NO_REGISTER);
    expect_read(16'h4c00, '0, STATUS_NO_REGISTER);
    expect_write(16'h4fff, 64'd1, STATUS_NO_REGISTER);
    expect_read(16'h5000, '0, STATUS_NO_REGISTER);
    expect_read(16'hffff, '0, STATUS_NO_REGISTER);

    // context words
    expect_write(16'h1000 + 16'd2 * 16'd77 + 16'd0, 64'hc0c0_0000_0000_0077);
    expect_write(16'h1000 + 16'd2 * 16'd77 + 16'd1, 64'hc1c1_0000_0000_0177);
    expect_read(16'h1000 + 16'd2 * 16'd77 + 16'd0, 64'hc0c0_0000_0000_0077);
    expect_read(16'h1000 + 16'd2 * 16'd77 + 16'd1, 64'hc1c1_0000_0000_0177);
    expect_write(16'h1000 + 16'd2 * 16'd77 + 16'd0, 64'hc0c0_0000_0000_1077);
    expect_read(16'h1000 + 16'd2 * 16'd77 + 16'd1, 64'hc1c1_0000_0000_0177);

    // the ring waits while the loop processor holds its request or the
    // turnaround holds the memory
    @(negedge clock);
    loop_context_request = 1'b1;
    context_reserved = 1'b1;
    fork
      expect_read(16'h1000 + 16'd2 * 16'd77, 64'hc0c0_0000_0000_1077);
      begin
        repeat (20) @(negedge clock);
        checks++;
        if (response_valid) begin
          errors++;
          $display("ERROR ring context access went ahead of the loop processor");
        end
        context_reserved = 1'b0;
        repeat (10) @(negedge clock);
        if (response_valid) begin
          errors++;
          $display("ERROR ring context access went ahead of the loop processor");
        end
        loop_context_request = 1'b0;
      end
    join

    // sums, read-only
    -> preload_sums;
    @(negedge clock);
    for (int k = 0; k < TAPS; k++) begin
      expect_read(16'(16'h3000 + 256 * k + 2 * 40 + 1), {32'(k + 100), 32'(k + 200)});
    end
    expect_write(16'h3000 + 16'd81, 64'd1, STATUS_NO_REGISTER);

    // phase history, read-only, and a read meeting a loop processor write
    u_history_ram.u_macro.mem[11'h123] = 39'h12_3456_789a;
    expect_read(16'h2123, 64'h12_3456_789a);
    expect_write(16'h2123, 64'd1, STATUS_NO_REGISTER);
    fork
      begin
        @(negedge clock);
        loop_history_request = 1'b1;
        loop_history_address = 11'h321;
        loop_history_data = 39'h7f_0000_0001;
        @(negedge clock);
        @(negedge clock);
        loop_history_request = 1'b0;
      end
      expect_read(16'h2321, 64'h7f_0000_0001);
    join

    // code words: quarters 0 to 2 are held until quarter 3 writes the word
    code_before = g_code[2].u_code_ram.u_macro.mem[100];
    expect_write(16'h4000 + 16'd1024 * 16'd2 + 16'd4 * 16'd100 + 16'd0, 64'h0000_0000_0000_000a);
    expect_write(16'h4000 + 16'd1024 * 16'd2 + 16'd4 * 16'd100 + 16'd1, 64'h0000_0000_0000_000b);
    expect_write(16'h4000 + 16'd1024 * 16'd2 + 16'd4 * 16'd100 + 16'd2, 64'h0000_0000_0000_000c);
    checks++;
    if (g_code[2].u_code_ram.u_macro.mem[100] !== code_before) begin
      errors++;
      $display("ERROR code word written before quarter 3");
    end
    expect_write(16'h4000 + 16'd1024 * 16'd2 + 16'd4 * 16'd100 + 16'd3, 64'h0000_0000_0000_000d);
    for (int q = 0; q < 4; q++) begin
      expect_read(16'(16'h4000 + 1024 * 2 + 4 * 100 + q), 64'(10 + q));
    end

    repeat (4) @(negedge clock);
    $display("register access: %0d checks", checks);
    $display("register gates: %0d edges with both closed, %0d differences from the open twin, %0d long strobes",
             gate_closed, gate_errors, strobe_errors);
    if (gate_errors != 0 || strobe_errors != 0 || gate_closed == 0) begin
      errors++;
    end
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $error("register access test failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
