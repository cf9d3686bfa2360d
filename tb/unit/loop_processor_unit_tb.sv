module loop_processor_unit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mica_pkg::*;

  localparam int CHANNELS = 128;
  localparam int RECORD_WORDS = 32;
  localparam int MAX_JOBS = 16;
  localparam int SUM_LINES = TAPS * CHANNELS * 2;
  localparam int JOB_EPOCH = 0;
  localparam int JOB_ADVANCE = 1;
  localparam int JOB_ABORT = 2;
  localparam int TIMEOUT = 200000;

  logic clock = 1'b0;
  logic reset_n;
  logic epoch_slot_valid;
  logic [3:0] epoch_slot;
  logic [3:0] epoch_index;
  logic epoch_done;
  logic advance_valid;
  logic [23:0] advance_samples;
  logic advance_done;
  logic carrier_loop_enable;
  logic code_loop_enable;
  logic clock_filter_enable;
  logic [31:0] carrier_gain;
  logic [15:0] code_gain;
  logic [31:0] clock_gain;
  logic clock_measure_valid;
  logic [31:0] clock_measure;
  logic [31:0] clock_bias;
  logic [31:0] clock_drift;
  logic clock_step_valid;
  logic [31:0] clock_step;
  logic [4*32-1:0] signal_offset;
  logic [4*32-1:0] signal_code_inc;
  logic [4*12-1:0] signal_length_m1;
  logic [4*24-1:0] signal_ratio;
  logic sum_request;
  logic [2:0] sum_tap;
  logic [6:0] sum_channel;
  logic sum_antenna;
  logic sum_grant;
  logic sum_read_valid;
  logic [63:0] sum_read_data;
  logic context_request;
  logic context_write;
  logic [6:0] context_channel;
  logic [127:0] context_write_data;
  logic context_grant;
  logic context_read_valid;
  logic [127:0] context_read_data;
  logic history_request;
  logic [10:0] history_address;
  logic [38:0] history_data;
  logic history_grant;

  // vectors from the reference model
  logic [31:0] jobs [MAX_JOBS * RECORD_WORDS];
  logic [63:0] sums_all [MAX_JOBS * SUM_LINES];
  logic [131:0] ring_all [MAX_JOBS * CHANNELS];
  logic [131:0] refresh_all [MAX_JOBS * CHANNELS];
  logic [127:0] expect_context [MAX_JOBS * CHANNELS];
  logic [39:0] expect_history [MAX_JOBS * CHANNELS];
  logic [127:0] context_initial [CHANNELS];

  // memories
  logic [63:0] sum_memory [SUM_LINES];
  logic [127:0] context_memory [CHANNELS];
  logic [127:0] context_snapshot [CHANNELS];

  int job;
  int job_count;
  int stall_percent;
  longint unsigned cycle;
  int errors;
  int context_writes;
  int history_writes;
  int next_context_channel;
  int next_history_channel;

  always #0.4073 clock = ~clock;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  loop_processor u_dut (
    .clock               (clock),
    .reset_n             (reset_n),
    .test_mode           (1'b0),
    .epoch_slot_valid    (epoch_slot_valid),
    .epoch_slot          (epoch_slot),
    .epoch_index         (epoch_index),
    .epoch_done          (epoch_done),
    .advance_valid       (advance_valid),
    .advance_samples     (advance_samples),
    .advance_done        (advance_done),
    .carrier_loop_enable (carrier_loop_enable),
    .code_loop_enable    (code_loop_enable),
    .clock_filter_enable (clock_filter_enable),
    .carrier_gain        (carrier_gain),
    .code_gain           (code_gain),
    .clock_gain          (clock_gain),
    .clock_measure_valid (clock_measure_valid),
    .clock_measure       (clock_measure),
    .clock_bias          (clock_bias),
    .clock_drift         (clock_drift),
    .clock_step_valid    (clock_step_valid),
    .clock_step          (clock_step),
    .signal_offset       (signal_offset),
    .signal_code_inc     (signal_code_inc),
    .signal_length_m1    (signal_length_m1),
    .signal_ratio        (signal_ratio),
    .sum_request         (sum_request),
    .sum_tap             (sum_tap),
    .sum_channel         (sum_channel),
    .sum_antenna         (sum_antenna),
    .sum_grant           (sum_grant),
    .sum_read_valid      (sum_read_valid),
    .sum_read_data       (sum_read_data),
    .context_request     (context_request),
    .context_write       (context_write),
    .context_channel     (context_channel),
    .context_write_data  (context_write_data),
    .context_grant       (context_grant),
    .context_read_valid  (context_read_valid),
    .context_read_data   (context_read_data),
    .history_request     (history_request),
    .history_address     (history_address),
    .history_data        (history_data),
    .history_grant       (history_grant)
  );

  // grants are refused at random, and in bursts that model turnaround
  // traffic, which has priority at every memory. With +registered_grant the
  // memory units take a request in one cycle and grant it in the next, as
  // the units of the top do, so a client is served at most every other cycle.
  int registered_grant;
  logic sum_busy;
  logic context_busy;
  logic history_busy;
  logic sum_taken;
  logic context_taken;
  logic history_taken;

  function automatic logic refuse();
    logic turnaround;
    turnaround = ((cycle % 576) < 64) && ($urandom_range(99) < 90);
    return (stall_percent > 0) && (turnaround || ($urandom_range(99) < stall_percent));
  endfunction

  always @(posedge clock) begin
    sum_busy <= refuse();
    context_busy <= refuse();
    history_busy <= refuse();
  end

  always @(posedge clock) begin
    if (!reset_n) begin
      sum_taken <= 1'b0;
      context_taken <= 1'b0;
      history_taken <= 1'b0;
    end else begin
      sum_taken <= sum_request && !sum_taken && !sum_busy;
      context_taken <= context_request && !context_taken && !context_busy;
      history_taken <= history_request && !history_taken && !history_busy;
    end
  end

  assign sum_grant = registered_grant ? sum_taken : (sum_request && !sum_busy);
  assign context_grant = registered_grant ? context_taken : (context_request && !context_busy);
  assign history_grant = registered_grant ? history_taken : (history_request && !history_busy);

  // sum memory, read data two cycles after the grant
  logic [1:0] sum_valid_pipe;
  logic [63:0] sum_data_pipe [2];

  always @(posedge clock) begin
    if (!reset_n) begin
      sum_valid_pipe <= '0;
    end else begin
      sum_valid_pipe <= {sum_valid_pipe[0], sum_grant};
      sum_data_pipe[0] <= sum_memory[(int'(sum_tap) * CHANNELS + int'(sum_channel)) * 2 + int'(sum_antenna)];
      sum_data_pipe[1] <= sum_data_pipe[0];
    end
  end

  assign sum_read_valid = sum_valid_pipe[1];
  assign sum_read_data = sum_data_pipe[1];

  // context memory with a ring agent that writes between the first read and
  // the re-read of some channels
  logic [1:0] context_valid_pipe;
  logic [127:0] context_data_pipe [2];
  logic [CHANNELS-1:0] first_seen;
  logic [CHANNELS-1:0] reread_seen;
  logic window_open;
  logic ring_armed;
  int ring_channel;
  longint unsigned ring_due;
  logic [127:0] ring_value;

  always @(posedge clock) begin
    if (!reset_n) begin
      context_valid_pipe <= '0;
      window_open <= 1'b0;
      ring_armed <= 1'b0;
    end else begin
      context_valid_pipe <= {context_valid_pipe[0], context_grant && !context_write};
      context_data_pipe[0] <= context_memory[context_channel];
      context_data_pipe[1] <= context_data_pipe[0];
      if (window_open && !context_request) begin
        $error("context request dropped between re-read and write, channel %0d", context_channel);
        errors++;
      end
      if (context_grant && !context_write) begin
        if (!first_seen[context_channel]) begin
          first_seen[context_channel] = 1'b1;
          if (ring_all[job * CHANNELS + int'(context_channel)][128]) begin
            ring_armed <= 1'b1;
            ring_channel <= int'(context_channel);
            ring_due <= cycle + 3;
            ring_value <= ring_all[job * CHANNELS + int'(context_channel)][127:0];
          end
        end else if (!reread_seen[context_channel]) begin
          reread_seen[context_channel] = 1'b1;
          window_open <= 1'b1;
          if (ring_armed) begin
            $error("re-read of channel %0d before the ring write", context_channel);
            errors++;
          end
        end
      end
      if (ring_armed && (cycle >= ring_due) && !context_grant) begin
        context_memory[ring_channel] = ring_value;
        ring_armed <= 1'b0;
      end
      if (context_grant && context_write) begin
        context_memory[context_channel] = context_write_data;
        window_open <= 1'b0;
        check_context_write();
      end
    end
  end

  assign context_read_valid = context_valid_pipe[1];
  assign context_read_data = context_data_pipe[1];

  task automatic check_context_write();
    int index;
    index = job * CHANNELS + int'(context_channel);
    if (int'(context_channel) != next_context_channel) begin
      $error("job %0d: context write to channel %0d, expected channel %0d", job, context_channel, next_context_channel);
      errors++;
    end
    if (!reread_seen[context_channel]) begin
      $error("job %0d: channel %0d written without a re-read", job, context_channel);
      errors++;
    end
    if (context_write_data !== expect_context[index]) begin
      $error("job %0d channel %0d: context %h, expected %h", job, context_channel, context_write_data, expect_context[index]);
      errors++;
    end
    context_writes++;
    next_context_channel++;
  endtask

  // history memory
  always @(posedge clock) begin
    if (reset_n && history_grant) begin
      check_history_write();
    end
  end

  task automatic check_history_write();
    int index;
    index = job * CHANNELS + int'(history_address[6:0]);
    if ((int'(history_address[6:0]) != next_history_channel) || (history_address[10:7] != jobs[job * RECORD_WORDS + 1][3:0])) begin
      $error("job %0d: history address %h, expected channel %0d", job, history_address, next_history_channel);
      errors++;
    end
    if (history_data !== expect_history[index][38:0]) begin
      $error("job %0d channel %0d: history %h, expected %h", job, history_address[6:0], history_data, expect_history[index][38:0]);
      errors++;
    end
    history_writes++;
    next_history_channel++;
  endtask

  // requests hold their fields until granted
  logic sum_waiting;
  logic context_waiting;
  logic history_waiting;
  logic [10:0] sum_fields;
  logic [135:0] context_fields;
  logic [49:0] history_fields;

  always @(posedge clock) begin
    if (!reset_n) begin
      sum_waiting <= 1'b0;
      context_waiting <= 1'b0;
      history_waiting <= 1'b0;
    end else begin
      if (sum_waiting && (!sum_request || ({sum_tap, sum_channel, sum_antenna} !== sum_fields))) begin
        $error("sum request changed before its grant");
        errors++;
      end
      if (context_waiting && (!context_request || ({context_write, context_channel, context_write ? context_write_data : 128'd0} !== context_fields))) begin
        $error("context request changed before its grant");
        errors++;
      end
      if (history_waiting && (!history_request || ({history_address, history_data} !== history_fields))) begin
        $error("history request changed before its grant");
        errors++;
      end
      sum_waiting <= sum_request && !sum_grant;
      context_waiting <= context_request && !context_grant;
      history_waiting <= history_request && !history_grant;
      sum_fields <= {sum_tap, sum_channel, sum_antenna};
      context_fields <= {context_write, context_channel, context_write ? context_write_data : 128'd0};
      history_fields <= {history_address, history_data};
    end
  end

  task automatic check_quiet(string where);
    if ($isunknown({epoch_done, advance_done, clock_step_valid, sum_request, context_request, history_request,
                    clock_bias, clock_drift, clock_step})) begin
      $error("%s: control output unknown", where);
      errors++;
    end
    if (sum_request || context_request || history_request || epoch_done || advance_done || clock_step_valid) begin
      $error("%s: output active", where);
      errors++;
    end
  endtask

  // stimulus changes shortly after the clock edge
  task automatic tick();
    @(posedge clock);
    #0.1;
  endtask

  task automatic hold_reset(int cycles);
    reset_n <= 1'b0;
    repeat (cycles) tick();
    check_quiet("in reset");
    if ((clock_bias != 0) || (clock_drift != 0) || (clock_step != 0)) begin
      $error("clock filter state not cleared by reset");
      errors++;
    end
    reset_n <= 1'b1;
  endtask

  task automatic pulse_measure(logic [31:0] value);
    clock_measure_valid <= 1'b1;
    clock_measure <= value;
    tick();
    clock_measure_valid <= 1'b0;
  endtask

  // one job: settings, memories, then epoch slots or an advance
  task automatic run_job(bit after_abort, output longint unsigned span);
    int base;
    int kind;
    int spacing;
    int slot;
    longint unsigned started;
    longint unsigned due;
    bit aborted;
    base = job * RECORD_WORDS;
    kind = int'(jobs[base]);
    epoch_index <= jobs[base + 1][3:0];
    carrier_gain <= jobs[base + 2];
    code_gain <= jobs[base + 3][15:0];
    clock_gain <= jobs[base + 4];
    carrier_loop_enable <= jobs[base + 5][0];
    code_loop_enable <= jobs[base + 5][1];
    clock_filter_enable <= jobs[base + 5][2];
    for (int t = 0; t < 4; t++) begin
      signal_offset[32*t +: 32] <= jobs[base + 9 + t];
      signal_code_inc[32*t +: 32] <= jobs[base + 13 + t];
      signal_length_m1[12*t +: 12] <= jobs[base + 17 + t][11:0];
      signal_ratio[24*t +: 24] <= jobs[base + 21 + t][23:0];
    end
    spacing = int'(jobs[base + 29]);
    for (int c = 0; c < CHANNELS; c++) begin
      if (refresh_all[job * CHANNELS + c][128]) begin
        context_memory[c] = refresh_all[job * CHANNELS + c][127:0];
      end
      context_snapshot[c] = context_memory[c];
    end
    for (int line = 0; line < SUM_LINES; line++) begin
      sum_memory[line] = sums_all[job * SUM_LINES + line];
    end
    first_seen = '0;
    reread_seen = '0;
    context_writes = 0;
    history_writes = 0;
    next_context_channel = 0;
    next_history_channel = 0;
    if (jobs[base + 6][0] && !after_abort) begin
      tick();
      pulse_measure(~jobs[base + 7]);
      repeat (2) tick();
      pulse_measure(jobs[base + 7]);
    end
    if (!after_abort) begin
      tick();
    end
    started = cycle;
    aborted = 1'b0;
    if (kind == JOB_ADVANCE) begin
      advance_valid <= 1'b1;
      advance_samples <= jobs[base + 8][23:0];
      tick();
      advance_valid <= 1'b0;
      while (!advance_done) begin
        tick();
        if (cycle - started > TIMEOUT) begin
          $fatal(1, "job %0d: advance timed out", job);
        end
      end
    end else begin
      slot = 0;
      due = cycle;
      while (!epoch_done && !aborted) begin
        epoch_slot_valid <= 1'b0;
        clock_measure_valid <= 1'b0;
        if ((slot < 16) && (cycle >= due)) begin
          epoch_slot_valid <= 1'b1;
          epoch_slot <= 4'(slot);
          if (after_abort && (slot == 0) && jobs[base + 6][0]) begin
            clock_measure_valid <= 1'b1;
            clock_measure <= jobs[base + 7];
          end
          slot++;
          due = cycle + longint'(spacing > 0 ? spacing : 1);
        end
        tick();
        if ((kind == JOB_ABORT) && (cycle - started >= longint'(jobs[base + 30]))) begin
          aborted = 1'b1;
        end
        if (cycle - started > TIMEOUT) begin
          $fatal(1, "job %0d: epoch timed out", job);
        end
      end
      epoch_slot_valid <= 1'b0;
      clock_measure_valid <= 1'b0;
    end
    span = cycle - started;
    if (kind == JOB_ABORT) begin
      hold_reset(16);
      for (int c = 0; c < CHANNELS; c++) begin
        context_memory[c] = context_snapshot[c];
      end
      if (epoch_done) begin
        $error("job %0d: epoch finished before the reset", job);
        errors++;
      end
      $display("job %0d: reset after %0d channels", job, context_writes);
      return;
    end
    if (kind == JOB_EPOCH) begin
      if (clock_step_valid !== jobs[base + 25][0]) begin
        $error("job %0d: clock step valid %b, expected %b", job, clock_step_valid, jobs[base + 25][0]);
        errors++;
      end
      if (history_writes != CHANNELS) begin
        $error("job %0d: %0d history writes", job, history_writes);
        errors++;
      end
    end
    if ((clock_step !== jobs[base + 26]) || (clock_bias !== jobs[base + 27]) || (clock_drift !== jobs[base + 28])) begin
      $error("job %0d: clock step %h bias %h drift %h, expected %h %h %h", job, clock_step, clock_bias, clock_drift,
             jobs[base + 26], jobs[base + 27], jobs[base + 28]);
      errors++;
    end
    if (context_writes != CHANNELS) begin
      $error("job %0d: %0d context writes", job, context_writes);
      errors++;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (context_memory[c] !== expect_context[job * CHANNELS + c]) begin
        $error("job %0d: context memory of channel %0d differs", job, c);
        errors++;
      end
    end
  endtask

  initial begin
    string vectors;
    int file;
    int taps;
    int seed;
    int unused;
    longint unsigned span;
    bit after_abort;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "vectors";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    registered_grant = $test$plusargs("registered_grant");
    if ($value$plusargs("seed=%d", seed)) begin
      unused = $urandom(seed);
    end
    file = $fopen({vectors, "/jobs.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "no vectors in %s", vectors);
    end
    unused = $fscanf(file, "%d %d", job_count, taps);
    $fclose(file);
    if (taps != TAPS) begin
      $fatal(1, "vectors made for TAPS %0d, package has %0d", taps, TAPS);
    end
    $readmemh({vectors, "/jobs.hex"}, jobs);
    $readmemh({vectors, "/sums.hex"}, sums_all);
    $readmemh({vectors, "/ring.hex"}, ring_all);
    $readmemh({vectors, "/refresh.hex"}, refresh_all);
    $readmemh({vectors, "/expect_context.hex"}, expect_context);
    $readmemh({vectors, "/expect_history.hex"}, expect_history);
    $readmemh({vectors, "/context_initial.hex"}, context_initial);
    for (int c = 0; c < CHANNELS; c++) begin
      context_memory[c] = context_initial[c];
    end

    cycle = 0;
    errors = 0;
    job = 0;
    epoch_slot_valid = 1'b0;
    epoch_slot = '0;
    epoch_index = '0;
    advance_valid = 1'b0;
    advance_samples = '0;
    clock_measure_valid = 1'b0;
    clock_measure = '0;
    carrier_loop_enable = 1'b0;
    code_loop_enable = 1'b0;
    clock_filter_enable = 1'b0;
    carrier_gain = '0;
    code_gain = '0;
    clock_gain = '0;
    signal_offset = '0;
    signal_code_inc = '0;
    signal_length_m1 = '0;
    signal_ratio = '0;
    reset_n = 1'b0;
    hold_reset(16);
    repeat (4) tick();
    check_quiet("after reset");

    after_abort = 1'b0;
    for (job = 0; job < job_count; job++) begin
      run_job(after_abort, span);
      if ((int'(jobs[job * RECORD_WORDS]) == JOB_EPOCH) && (jobs[job * RECORD_WORDS + 29] == 0)) begin
        $display("FIGURE cycles_per_channel %0.1f (job %0d, slots back to back, stall %0d%%, grant %0s)", real'(span) / CHANNELS, job, stall_percent, registered_grant ? "registered" : "same cycle");
      end
      if (int'(jobs[job * RECORD_WORDS]) == JOB_ADVANCE) begin
        $display("FIGURE advance_cycles_per_channel %0.1f (job %0d, stall %0d%%, grant %0s)", real'(span) / CHANNELS, job, stall_percent, registered_grant ? "registered" : "same cycle");
      end
      after_abort = (int'(jobs[job * RECORD_WORDS]) == JOB_ABORT);
    end

    repeat (8) tick();
    check_quiet("at the end");
    if (errors == 0) begin
      $display("UNIT PASS loop_processor: %0d jobs, %0d channel results checked", job_count, job_count * CHANNELS);
    end else begin
      $fatal(1, "UNIT FAIL loop_processor: %0d errors", errors);
    end
    $finish;
  end

endmodule
