`timescale 1ps / 100fs

module mode_controller_tb;

  localparam real HI_PERIOD = 814.6;
  localparam real LO_PERIOD = 3.0 * HI_PERIOD;
  localparam logic [39:0] TIME_INC = 40'h3_7fa8_d65b;
  localparam int EPOCH_CHUNKS = 2;

  logic pll_hi = 1'b0;
  logic pll_lo = 1'b0;
  logic adc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic adc_rst_n = 1'b0;
  logic [15:0] adc_data = '0;
  logic mode_request_narrow = 1'b0;
  logic capture_enable = 1'b0;
  logic epoch_end = 1'b0;
  logic loop_idle = 1'b1;
  logic advance_done = 1'b0;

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
  logic narrow_request;
  logic capture_hold;
  logic rate_check;
  logic change_busy;
  logic advance_valid;
  logic [23:0] advance_samples;
  logic new_epoch_after_change;
  logic [63:0] gap_value;
  logic count_reset_n;
  logic write_reset_n;
  logic write_clear;
  logic read_reset_n;
  logic write_valid;
  logic [31:0] write_data;
  logic write_chunk_start;
  logic write_ready;
  logic [47:0] chunk_tag;
  logic adc_edge_toggle;
  logic marker_toggle;
  logic start_toggle;
  logic restart_toggle;
  logic capture_running;
  logic capture_held;
  logic converter_ready;
  logic fifo_overflow;
  logic word_valid;
  logic [31:0] word_data;
  logic word_chunk_start;
  logic [47:0] word_chunk_tag;
  logic rate_stable;
  logic [31:0] gap;
  logic [28:0] gap_tens;
  logic gap_toggle;
  logic [63:0] time_out;
  logic pps_out;
  logic [63:0] time_now;

  int errors = 0;

  clock_reset_unit u_clock_reset (
    .pll_hi          (pll_hi),
    .pll_lo          (pll_lo),
    .adc_clk         (adc_clk),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .test_mode       (1'b0),
    .core_rst_n      (core_rst_n),
    .adc_rst_n       (adc_rst_n),
    .ring_rst_n      (1'b1),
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

  capture u_capture (
    .test_mode         (1'b0),
    .adc_clock         (adc_clock),
    .adc_data          (adc_data),
    .count_reset_n     (count_reset_n),
    .write_reset_n     (write_reset_n),
    .write_clear       (write_clear),
    .core_clk          (core_clk),
    .read_reset_n      (read_reset_n),
    .capture_enable    (capture_enable),
    .capture_hold      (capture_hold),
    .narrow_request    (narrow_request),
    .gap_toggle        (gap_toggle),
    .gap_tens          (gap_tens),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_chunk_start (write_chunk_start),
    .write_ready       (write_ready),
    .chunk_tag         (chunk_tag),
    .adc_edge_toggle   (adc_edge_toggle),
    .marker_toggle     (marker_toggle),
    .start_toggle      (start_toggle),
    .restart_toggle    (restart_toggle),
    .capture_running   (capture_running),
    .capture_held      (capture_held),
    .converter_ready   (converter_ready),
    .fifo_overflow     (fifo_overflow)
  );

  async_fifo u_converter_fifo (
    .test_mode         (1'b0),
    .write_clock       (adc_clock),
    .adc_reset_n       (adc_reset_n),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_chunk_start (write_chunk_start),
    .write_ready       (write_ready),
    .chunk_tag         (chunk_tag),
    .count_reset_n     (count_reset_n),
    .write_reset_n     (write_reset_n),
    .write_clear       (write_clear),
    .read_clock        (core_clk),
    .core_reset_n      (core_reset_n),
    .read_reset_n      (read_reset_n),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_chunk_start  (word_chunk_start),
    .word_chunk_tag    (word_chunk_tag)
  );

  adc_rate_monitor u_rate_monitor (
    .pll_hi_clock    (pll_hi_clock),
    .pll_hi_reset_n  (pll_hi_reset_n),
    .test_mode       (1'b0),
    .adc_edge_toggle (adc_edge_toggle),
    .marker_toggle   (marker_toggle),
    .start_toggle    (start_toggle),
    .restart_toggle  (restart_toggle),
    .rate_check      (rate_check),
    .expect_narrow   (narrow_request),
    .rate_stable     (rate_stable),
    .gap             (gap),
    .gap_tens        (gap_tens),
    .gap_toggle      (gap_toggle)
  );

  mode_controller u_mode_controller (
    .core_clk               (core_clk),
    .core_reset_n           (core_reset_n),
    .test_mode              (1'b0),
    .mode_request_narrow    (mode_request_narrow),
    .epoch_end              (epoch_end),
    .loop_idle              (loop_idle),
    .advance_done           (advance_done),
    .capture_running        (capture_running),
    .capture_held           (capture_held),
    .converter_ready        (converter_ready),
    .dead_time              (dead_time),
    .dead_time_valid        (dead_time_valid),
    .rate_stable            (rate_stable),
    .gap                    (gap),
    .gap_tens               (gap_tens),
    .gap_toggle             (gap_toggle),
    .narrow_request         (narrow_request),
    .capture_hold           (capture_hold),
    .rate_check             (rate_check),
    .change_busy            (change_busy),
    .advance_valid          (advance_valid),
    .advance_samples        (advance_samples),
    .new_epoch_after_change (new_epoch_after_change),
    .gap_value              (gap_value)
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
    .time_out         (time_out),
    .pps_out          (pps_out),
    .time_now         (time_now)
  );

  // sources from one VCO, pll_lo at a random phase
  int seed = 1;
  real lo_phase;
  initial begin
    forever #(HI_PERIOD / 2.0) pll_hi = ~pll_hi;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    lo_phase = real'($urandom(seed) % 24438) / 10.0;
    $display("pll_lo phase %.1f ps", lo_phase);
    #(lo_phase);
    forever #(LO_PERIOD / 2.0) pll_lo = ~pll_lo;
  end

  always #10000 ring_clk = ~ring_clk;
  always #5000 scan_clk = ~scan_clk;

  // converter clock divided from pll_hi by ten or thirty. it follows the
  // selected source some time after the switch, with a few odd periods while
  // it settles. each sample is its edge number, and every edge time is kept.
  real edge_time [int];
  int edge_index = 0;
  int divide = 10;
  int settle_left = 0;
  logic converter_narrow = 1'b0;
  int switch_delay = 20000;
  int switch_spread = 20000;
  int converter_switches = 0;
  int switch_edge = 0;
  real switch_time = 0.0;
  int zero_edge = 0;
  bit zero_pending = 1'b0;

  initial begin
    forever begin
      int period;
      period = divide;
      if (settle_left > 0) begin
        period = 7 + $urandom % 20;
        settle_left--;
      end
      repeat (period / 2) @(posedge pll_hi);
      #100;
      adc_clk = 1'b1;
      edge_index++;
      edge_time[edge_index] = $realtime;
      if (zero_pending) begin
        zero_edge = edge_index;
        zero_pending = 1'b0;
      end
      #1;
      adc_data = 16'(edge_index);
      repeat (period - period / 2) @(posedge pll_hi);
      #100;
      adc_clk = 1'b0;
    end
  end

  // a task may switch the converter itself, at a time of its own against the converter reset
  bit converter_by_task = 1'b0;

  task automatic switch_converter(input logic narrow);
    converter_narrow = narrow;
    settle_left = 3;
    divide = narrow ? 30 : 10;
    switch_edge = edge_index;
    switch_time = $realtime;
    converter_switches++;
  endtask

  always @(narrow_selected) begin
    if (converter_by_task) begin
    end else if (narrow_selected !== converter_narrow && core_rst_n === 1'b1) begin
      converter_narrow = narrow_selected;
      #(switch_delay + $urandom % switch_spread);
      settle_left = 3;
      divide = narrow_selected ? 30 : 10;
      switch_edge = edge_index;
      switch_time = $realtime;
      converter_switches++;
    end else if (core_rst_n !== 1'b1) begin
      converter_narrow = narrow_selected;
      divide = 10;
    end
  end

  // scheduler and loop processor: an epoch ends some time after its last chunk
  // is complete; the loop processor then works a while; the advance takes a while
  int words_in_chunk = -1;
  int chunks_done = 0;
  int epoch_chunk = 0;
  logic [47:0] current_tag;
  logic [47:0] last_complete_tag;
  int last_complete_end = -1;
  int first_sample_of_chunk = -1;
  int new_chunk_start [$];
  logic [47:0] new_chunk_tag [$];

  // samples carry 16 bits of their edge number, which is a few edges behind
  function automatic int edge_of_sample(input logic [15:0] sample);
    logic [15:0] behind;
    behind = 16'(edge_index) - sample;
    return edge_index - int'(behind);
  endfunction

  always @(posedge core_clk) begin
    #1;
    if (word_valid === 1'b1) begin
      if (word_chunk_start) begin
        words_in_chunk = 1;
        current_tag = word_chunk_tag;
        first_sample_of_chunk = edge_of_sample(word_data[15:0]);
        new_chunk_start.push_back(first_sample_of_chunk);
        new_chunk_tag.push_back(word_chunk_tag);
      end else if (words_in_chunk > 0) begin
        words_in_chunk++;
        if (words_in_chunk == 512) begin
          chunks_done++;
          last_complete_tag = current_tag;
          last_complete_end = edge_of_sample(word_data[31:16]);
          epoch_chunk++;
          if (epoch_chunk == EPOCH_CHUNKS) begin
            epoch_chunk = 0;
            fork
              begin
                repeat (3000) @(posedge core_clk);
                epoch_end <= 1'b1;
                loop_idle <= 1'b0;
                @(posedge core_clk);
                epoch_end <= 1'b0;
                repeat (800) @(posedge core_clk);
                loop_idle <= 1'b1;
              end
            join_none
          end
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (new_epoch_after_change === 1'b1) begin
      epoch_chunk = 0;
    end
    if (advance_valid === 1'b1) begin
      fork
        begin
          repeat (400) @(posedge core_clk);
          advance_done <= 1'b1;
          @(posedge core_clk);
          advance_done <= 1'b0;
        end
      join_none
    end
  end

  // no phase of core_clk shorter than the high phase of pll_hi
  real last_rise = -1.0;
  real last_fall = -1.0;
  always @(core_clk) begin
    if (core_clk === 1'b1) begin
      if (last_fall >= 0.0 && $realtime - last_fall < HI_PERIOD / 2.0 - 0.05) begin
        $error("low phase of %.1f ps", $realtime - last_fall);
        errors++;
      end
      last_rise = $realtime;
    end else if (core_clk === 1'b0) begin
      if (last_rise >= 0.0 && $realtime - last_rise < HI_PERIOD / 2.0 - 0.05) begin
        $error("high phase of %.1f ps", $realtime - last_rise);
        errors++;
      end
      last_fall = $realtime;
    end
  end

  // capture never stops before the epoch end while it runs
  logic hold_before = 1'b0;
  int epoch_ends_seen = 0;
  always @(posedge core_clk) begin
    if (epoch_end === 1'b1) begin
      epoch_ends_seen++;
    end
  end

  task automatic core_cycles(input int number);
    repeat (number) @(posedge core_clk);
  endtask

  // one change, checked against the real edge times of the kept and new samples
  task automatic change_mode(input logic narrow, input bit capture_was_running);
    int epochs_before;
    int waited;
    int first_index;
    int last_index;
    longint last_count;
    longint first_count;
    longint tens;
    real gap_true;
    longint old_step;
    int chunks_before;

    old_step = narrow ? 1 : 3;
    epochs_before = epoch_ends_seen;
    @(posedge core_clk);
    mode_request_narrow <= narrow;
    core_cycles(3);
    if (change_busy !== 1'b1) begin
      $error("change_busy not raised by the request");
      errors++;
    end
    waited = 0;
    while (capture_hold !== 1'b1 && waited < 200000) begin
      @(posedge core_clk);
      waited++;
    end
    if (capture_was_running && epoch_ends_seen == epochs_before) begin
      $error("capture held before the epoch end");
      errors++;
    end
    if (!capture_was_running && waited > 5) begin
      $error("change with capture stopped did not start at once");
      errors++;
    end
    last_index = last_complete_end;
    last_count = longint'(last_complete_tag) + 1023 * old_step;

    // the source changes only after the loop processor has finished
    while (narrow_request !== narrow && waited < 400000) begin
      @(posedge core_clk);
      waited++;
    end
    if (capture_was_running && loop_idle !== 1'b1) begin
      $error("source switched while the loop processor was busy");
      errors++;
    end
    while (capture_hold === 1'b1 && waited < 400000) begin
      @(posedge core_clk);
      waited++;
    end
    chunks_before = new_chunk_start.size();
    while (change_busy === 1'b1 && waited < 400000) begin
      @(posedge core_clk);
      waited++;
    end
    if (change_busy === 1'b1) begin
      $error("change to narrow=%0d did not finish", narrow);
      errors++;
      return;
    end
    if (narrow_selected !== narrow) begin
      $error("source not switched");
      errors++;
    end

    // the first chunk after the change
    waited = 0;
    while (new_chunk_start.size() == chunks_before && waited < 100000) begin
      @(posedge core_clk);
      waited++;
    end
    if (new_chunk_start.size() == chunks_before) begin
      if (capture_enable) begin
        $error("no chunk after the change");
        errors++;
      end
      $display("change to narrow=%0d: G %0d, dead time %0d, A %0d", narrow, gap_value[31:0], gap_value[63:32], advance_samples);
      return;
    end
    first_index = new_chunk_start[chunks_before];
    first_count = longint'(new_chunk_tag[chunks_before]);
    tens = (longint'(gap_value[31:0]) + 5) / 10;
    $display("change to narrow=%0d: G %0d, dead time %0d, A %0d, first tag %0d", narrow, gap_value[31:0],
             gap_value[63:32], advance_samples, first_count);
    if (advance_samples != tens - old_step) begin
      $error("A is %0d, expected %0d", advance_samples, tens - old_step);
      errors++;
    end
    if (gap_value[63:32] == 0 || gap_value[63:32] > 12) begin
      $error("dead time %0d", gap_value[63:32]);
      errors++;
    end
    // capture restarts only after 16 periods at the new rate
    for (int j = first_index - 15; j <= first_index; j++) begin
      real period;
      period = (edge_time[j] - edge_time[j - 1]) / HI_PERIOD;
      if (period < (narrow ? 29.0 : 9.0) || period > (narrow ? 31.0 : 11.0)) begin
        $error("restart after a period of %.1f pll_hi cycles", period);
        errors++;
      end
    end
    if (capture_was_running) begin
      // a sample is taken at the edge after the one that set it up
      gap_true = (edge_time[first_index + 1] - edge_time[last_index + 1]) / HI_PERIOD;
      if (real'(gap_value[31:0]) - gap_true > 1.01 || gap_true - real'(gap_value[31:0]) > 1.01) begin
        $error("G %0d, the edges are %.2f pll_hi periods apart", gap_value[31:0], gap_true);
        errors++;
      end
      if (first_count != last_count + tens) begin
        $error("first tag %0d, expected %0d + %0d", first_count, last_count, tens);
        errors++;
      end
    end
  endtask

  // restarts of the chunk grid, each by the edge that takes its first sample
  int restarts = 0;
  int restart_edge = 0;
  logic restart_previous = 1'b0;

  always @(posedge adc_clk) begin
    #2;
    if (count_reset_n === 1'b1 && restart_toggle !== restart_previous) begin
      restarts++;
      restart_edge = edge_index;
    end
    restart_previous = restart_toggle;
  end

  // converter reset on the pin, away from the adc_clk edges; the count-0 sample
  // is taken at the first edge after the release
  task automatic converter_reset(input int periods);
    @(negedge pll_hi);
    adc_rst_n = 1'b0;
    repeat (periods) @(posedge adc_clk);
    @(negedge pll_hi);
    adc_rst_n = 1'b1;
    zero_pending = 1'b1;
  endtask

  // a sample is taken at the edge after the one that set it up
  function automatic real periods_since_zero(input int sample);
    return (edge_time[sample + 1] - edge_time[zero_edge]) / (10.0 * HI_PERIOD);
  endfunction

  // the 16 periods up to the restart are at the new rate
  task automatic check_restart_rate(input string name, input logic narrow);
    for (int j = restart_edge - 15; j <= restart_edge; j++) begin
      real period;
      period = (edge_time[j] - edge_time[j - 1]) / HI_PERIOD;
      if (period < (narrow ? 29.0 : 9.0) || period > (narrow ? 31.0 : 11.0)) begin
        $error("%s: restart %0d edges after the converter switched, after a period of %.1f pll_hi cycles", name,
               restart_edge - switch_edge, period);
        errors++;
        break;
      end
    end
  endtask

  // the first chunk from chunks_before on: its tag is the time of its first
  // sample since the count-0 sample, within the rounding of one gap
  task automatic check_first_chunk(input string name, input int chunks_before, output int first_sample);
    int waited;
    longint tag;
    real expected;

    waited = 0;
    first_sample = -1;
    while (new_chunk_start.size() == chunks_before && waited < 100000) begin
      @(posedge core_clk);
      waited++;
    end
    if (new_chunk_start.size() == chunks_before) begin
      $error("%s: no chunk", name);
      errors++;
      return;
    end
    first_sample = new_chunk_start[chunks_before];
    tag = longint'(new_chunk_tag[chunks_before]);
    expected = periods_since_zero(first_sample);
    $display("%s: first chunk at edge %0d, tag %0d, taken %.2f wide periods after the count-0 sample", name,
             first_sample + 1, tag, expected);
    if (real'(tag) - expected > 0.61 || expected - real'(tag) > 0.61) begin
      $error("%s: tag %0d, the first sample was taken %.2f wide periods after the count-0 sample", name, tag,
             expected);
      errors++;
    end
  endtask

  // a change with capture stopped, the converter following 2 to 8 us after the
  // switch; capture is enabled once the change is over
  task automatic stopped_change_timed(input logic narrow, input int phase);
    string name;
    int restarts_before;
    int switches_before;
    int chunks_before;
    int first_sample;
    int waited;
    real request_time;

    $sformat(name, "stopped change to narrow=%0d, request %0d ps after adc_clk", narrow, phase);
    converter_reset(16);
    core_cycles(600);
    restarts_before = restarts;
    switches_before = converter_switches;
    @(posedge adc_clk);
    #(phase);
    @(posedge core_clk);
    mode_request_narrow <= narrow;
    request_time = $realtime;
    waited = 0;
    while (dead_time_valid !== 1'b1 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (dead_time_valid !== 1'b1) begin
      $error("%s: no dead time", name);
      errors++;
    end
    core_cycles(4);
    if (change_busy !== 1'b0) begin
      $error("%s: change still busy four cycles after the dead time", name);
      errors++;
    end
    waited = 0;
    while ((capture_hold === 1'b1 || converter_switches == switches_before) && waited < 40000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (8) @(posedge adc_clk);
    $display("%s: adc_clk switched %.2f us after the request", name, (switch_time - request_time) / 1.0e6);
    if (capture_hold !== 1'b0) begin
      $error("%s: capture still held", name);
      errors++;
    end
    if (restarts == restarts_before) begin
      $error("%s: no restart of the chunk grid", name);
      errors++;
    end else begin
      check_restart_rate(name, narrow);
    end

    @(posedge core_clk);
    capture_enable <= 1'b1;
    chunks_before = new_chunk_start.size();
    check_first_chunk(name, chunks_before, first_sample);
    if (first_sample >= 0 && restarts > restarts_before && (first_sample + 1 - restart_edge) % 1024 != 0) begin
      $error("%s: chunk at edge %0d, not 1,024 samples on from the restart at edge %0d", name, first_sample + 1,
             restart_edge);
      errors++;
    end
    @(posedge core_clk);
    capture_enable <= 1'b0;
    core_cycles(500);
  endtask

  // a change under capture with the converter reset within 14 periods of the
  // switch of adc_clk
  task automatic change_with_reset(input logic narrow, input int periods_after_switch);
    string name;
    int restarts_before;
    int switches_before;
    int chunks_before;
    int first_sample;
    int waited;

    $sformat(name, "change to narrow=%0d under capture, converter reset %0d periods after the switch", narrow,
             periods_after_switch);
    converter_reset(16);
    core_cycles(600);
    @(posedge core_clk);
    capture_enable <= 1'b1;
    core_cycles(2000);
    switches_before = converter_switches;
    @(posedge core_clk);
    mode_request_narrow <= narrow;
    waited = 0;
    while (converter_switches == switches_before && waited < 400000) begin
      @(posedge core_clk);
      waited++;
    end
    chunks_before = new_chunk_start.size();
    restarts_before = restarts;
    repeat (periods_after_switch) @(posedge adc_clk);
    converter_reset(20);
    while (change_busy === 1'b1 && waited < 400000) begin
      @(posedge core_clk);
      waited++;
    end
    if (change_busy === 1'b1) begin
      $error("%s: change did not finish", name);
      errors++;
    end
    if (restarts == restarts_before) begin
      $error("%s: no restart of the chunk grid", name);
      errors++;
    end else begin
      check_restart_rate(name, narrow);
    end
    check_first_chunk(name, chunks_before, first_sample);
    if (first_sample >= 0 && restarts > restarts_before && first_sample + 1 != restart_edge) begin
      $error("%s: first chunk at edge %0d, the restart at edge %0d", name, first_sample + 1, restart_edge);
      errors++;
    end
    @(posedge core_clk);
    capture_enable <= 1'b0;
    core_cycles(3000);
  endtask

  // capture stopped and the converter in reset through the change, switched
  // before the release: the rate is measured during the reset, so capture is
  // released before the reset ends and the count starts afresh at the release
  task automatic change_in_converter_reset(input logic narrow);
    string name;
    int switches_before;
    int chunks_before;
    int first_sample;
    int waited;

    $sformat(name, "stopped change to narrow=%0d, converter in reset", narrow);
    @(negedge pll_hi);
    adc_rst_n = 1'b0;
    core_cycles(100);
    switches_before = converter_switches;
    @(posedge core_clk);
    mode_request_narrow <= narrow;
    waited = 0;
    while (dead_time_valid !== 1'b1 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (dead_time_valid !== 1'b1) begin
      $error("%s: no dead time", name);
      errors++;
    end
    core_cycles(4);
    if (change_busy !== 1'b0 || capture_hold !== 1'b1) begin
      $error("%s: busy %b, hold %b four cycles after the dead time", name, change_busy, capture_hold);
      errors++;
    end
    while (converter_switches == switches_before && waited < 40000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (40) @(posedge adc_clk);
    if (capture_hold !== 1'b0) begin
      $error("%s: capture still held 40 periods after the converter switched in its reset", name);
      errors++;
    end
    @(negedge pll_hi);
    adc_rst_n = 1'b1;
    zero_pending = 1'b1;
    core_cycles(200);
    @(posedge core_clk);
    capture_enable <= 1'b1;
    chunks_before = new_chunk_start.size();
    check_first_chunk(name, chunks_before, first_sample);
    if (first_sample >= 0 && (first_sample + 1 - zero_edge) % 1024 != 0) begin
      $error("%s: chunk at edge %0d, not on the grid from the count-0 sample at edge %0d", name, first_sample + 1,
             zero_edge);
      errors++;
    end
    @(posedge core_clk);
    capture_enable <= 1'b0;
    core_cycles(500);
  endtask

  // wait for a condition on core_clk edges, with a bound
  task automatic wait_status(input string name, input string what, input logic narrow, input bit idle);
    int waited;
    waited = 0;
    while ((narrow_selected !== narrow || (idle && change_busy !== 1'b0)) && waited < 400000) begin
      @(posedge core_clk);
      waited++;
    end
    if (narrow_selected !== narrow) begin
      $error("%s: %s not seen", name, what);
      errors++;
    end
  endtask

  task automatic wait_released(input string name);
    int waited;
    waited = 0;
    while ((change_busy === 1'b1 || capture_hold === 1'b1) && waited < 400000) begin
      @(posedge core_clk);
      waited++;
    end
    if (change_busy === 1'b1 || capture_hold === 1'b1) begin
      $error("%s: busy %b, hold %b, change not over", name, change_busy, capture_hold);
      errors++;
    end
    repeat (8) @(posedge adc_clk);
  endtask

  // every chunk from chunks_before on, once one has come: each tag is the time of the chunk's first sample since
  // the count-0 sample, within the gap's rounding
  task automatic check_chunks_since(input string name, input int chunks_before);
    int first_sample;
    check_first_chunk(name, chunks_before, first_sample);
    core_cycles(12000);
    for (int i = chunks_before + 1; i < new_chunk_start.size(); i++) begin
      real expected;
      expected = periods_since_zero(new_chunk_start[i]);
      if (real'(new_chunk_tag[i]) - expected > 0.61 || expected - real'(new_chunk_tag[i]) > 0.61) begin
        $error("%s: chunk %0d after the change has tag %0d, taken %.2f wide periods after the count-0 sample", name,
               i - chunks_before, new_chunk_tag[i], expected);
        errors++;
      end
    end
  endtask

  // under capture: the converter reset comes after STATUS shows the new source and ends before the converter
  // switches, which it does delay ps after the release
  task automatic reset_before_switch(input logic narrow, input int offset, input int delay);
    string name;
    int chunks_before;
    int restarts_before;

    $sformat(name, "change to narrow=%0d under capture, converter reset %0d periods after the source, switched %.1f us after the release",
             narrow, offset, real'(delay) / 1.0e6);
    converter_reset(16);
    core_cycles(600);
    @(posedge core_clk);
    capture_enable <= 1'b1;
    core_cycles(2000);
    converter_by_task = 1'b1;
    @(posedge core_clk);
    mode_request_narrow <= narrow;
    wait_status(name, "new source", narrow, 1'b0);
    chunks_before = new_chunk_start.size();
    restarts_before = restarts;
    repeat (offset) @(posedge adc_clk);
    converter_reset(20);
    #(delay);
    switch_converter(narrow);
    wait_released(name);
    if (restarts == restarts_before) begin
      $error("%s: no restart of the chunk grid", name);
      errors++;
    end else begin
      check_restart_rate(name, narrow);
    end
    check_chunks_since(name, chunks_before);
    @(posedge core_clk);
    capture_enable <= 1'b0;
    converter_by_task = 1'b0;
    core_cycles(3000);
  endtask

  // capture stopped: the converter reset is released at the old rate, delay ps before the converter switches. In
  // the first variant the reset is asserted before the request and released 20 periods after STATUS shows the
  // change over; in the second it is asserted for 20 periods once the change is over, while capture is held.
  task automatic stopped_reset_before_switch(input logic narrow, input bit reset_first, input int delay);
    string name;
    int chunks_before;

    $sformat(name, "stopped change to narrow=%0d, converter reset %s, switched %.1f us after the release", narrow,
             reset_first ? "from before the request" : "after the change", real'(delay) / 1.0e6);
    converter_reset(16);
    core_cycles(600);
    converter_by_task = 1'b1;
    if (reset_first) begin
      @(negedge pll_hi);
      adc_rst_n = 1'b0;
      core_cycles(100);
    end
    @(posedge core_clk);
    mode_request_narrow <= narrow;
    wait_status(name, "new source with the change over", narrow, 1'b1);
    if (reset_first) begin
      repeat (20) @(posedge adc_clk);
      @(negedge pll_hi);
      adc_rst_n = 1'b1;
      zero_pending = 1'b1;
    end else begin
      converter_reset(20);
    end
    #(delay);
    switch_converter(narrow);
    wait_released(name);
    @(posedge core_clk);
    capture_enable <= 1'b1;
    chunks_before = new_chunk_start.size();
    check_chunks_since(name, chunks_before);
    @(posedge core_clk);
    capture_enable <= 1'b0;
    converter_by_task = 1'b0;
    core_cycles(3000);
  endtask

  // under capture: the converter reset comes while the change waits for the epoch end, which stops capture, so
  // the source switches at once; the reset ends delay ps before the converter switches
  task automatic reset_in_epoch_wait(input logic narrow, input int after_request, input int delay);
    string name;
    int chunks_before;
    int ends_before;

    $sformat(name, "change to narrow=%0d under capture, converter reset %.1f us after the request, switched %.1f us after the release",
             narrow, real'(after_request) / 1.0e6, real'(delay) / 1.0e6);
    converter_reset(16);
    core_cycles(600);
    @(posedge core_clk);
    capture_enable <= 1'b1;
    converter_by_task = 1'b1;
    ends_before = epoch_ends_seen;
    while (epoch_ends_seen == ends_before) begin
      @(posedge core_clk);
    end
    core_cycles(200);
    @(posedge core_clk);
    mode_request_narrow <= narrow;
    #(after_request);
    chunks_before = new_chunk_start.size();
    if (epoch_ends_seen != ends_before + 1) begin
      $error("%s: an epoch ended before the reset", name);
      errors++;
    end
    converter_reset(20);
    #(delay);
    switch_converter(narrow);
    wait_released(name);
    check_chunks_since(name, chunks_before);
    @(posedge core_clk);
    capture_enable <= 1'b0;
    converter_by_task = 1'b0;
    core_cycles(3000);
  endtask

  // timescale against real time over the whole run
  real edge_times [$];
  real reference_time;
  real reference_count;
  real error_now;
  real worst_wide = 0.0;
  real worst_settled = 0.0;
  real worst_switching = 0.0;
  bit reference_taken = 1'b0;
  int settled = 0;
  logic narrow_last = 1'b0;

  function automatic real count_in_periods(input logic [63:0] value);
    return (real'(value[63:32]) * 4294967296.0 + real'(value[31:0])) * 4294967296.0 / real'(TIME_INC);
  endfunction

  always @(posedge core_clk) begin
    if (core_reset_n === 1'b1) begin
      edge_times.push_back($realtime);
      if (edge_times.size() > 3) begin
        void'(edge_times.pop_front());
      end
      #1;
      // a switch starts with the first long core period, before the selection is seen
      if (narrow_selected !== narrow_last || dead_time_valid
          || (edge_times.size() == 3 && edge_times[2] - edge_times[1] - (edge_times[1] - edge_times[0]) > 1.0)) begin
        settled = 0;
      end else if (settled < 1000) begin
        settled++;
      end
      narrow_last = narrow_selected;
      if (edge_times.size() == 3 && reference_taken) begin
        error_now = (count_in_periods(time_out) - reference_count) - (edge_times[2] - reference_time) / HI_PERIOD;
        if (error_now > worst_switching || -error_now > worst_switching) begin
          worst_switching = (error_now < 0.0) ? -error_now : error_now;
        end
      end
      if (edge_times.size() == 3 && settled > 40) begin
        if (!reference_taken && !narrow_selected) begin
          reference_taken = 1'b1;
          reference_time = edge_times[2];
          reference_count = count_in_periods(time_out);
        end else if (reference_taken) begin
          error_now = (count_in_periods(time_out) - reference_count) - (edge_times[2] - reference_time) / HI_PERIOD;
          if (error_now > worst_settled || -error_now > worst_settled) begin
            worst_settled = (error_now < 0.0) ? -error_now : error_now;
          end
          if (!narrow_selected && (error_now > worst_wide || -error_now > worst_wide)) begin
            worst_wide = (error_now < 0.0) ? -error_now : error_now;
          end
        end
      end
    end else begin
      reference_taken = 1'b0;
    end
  end

  initial begin
    #30000;
    core_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    zero_pending = 1'b1;
    core_cycles(100);

    // no control output is unknown once the resets are over
    if ($isunknown({narrow_request, capture_hold, rate_check, change_busy, advance_valid, new_epoch_after_change,
                    gap_value, capture_running, capture_held, fifo_overflow, word_valid, word_chunk_start,
                    narrow_selected, dead_time_valid, rate_stable, gap_toggle, write_ready, pps_out, time_out,
                    core_reset_n, pll_hi_reset_n, read_reset_n, write_reset_n, count_reset_n})) begin
      $error("control output unknown after reset");
      errors++;
    end

    @(posedge core_clk);
    capture_enable <= 1'b1;
    core_cycles(30000);
    if (new_chunk_start.size() == 0 || real'(new_chunk_tag[0]) - periods_since_zero(new_chunk_start[0]) > 0.01
        || periods_since_zero(new_chunk_start[0]) - real'(new_chunk_tag[0]) > 0.01) begin
      $error("first chunk's tag is not the time since the count-0 sample");
      errors++;
    end

    // twice each way under capture, then once with capture stopped
    change_mode(1'b1, 1'b1);
    core_cycles(5000);
    change_mode(1'b0, 1'b1);
    core_cycles(5000);
    change_mode(1'b1, 1'b1);
    core_cycles(5000);
    change_mode(1'b0, 1'b1);
    core_cycles(3000);
    @(posedge core_clk);
    capture_enable <= 1'b0;
    core_cycles(3000);
    change_mode(1'b1, 1'b0);
    core_cycles(3000);

    // a request turned back during a change: the change completes, then another
    @(posedge core_clk);
    mode_request_narrow <= 1'b0;
    core_cycles(20);
    mode_request_narrow <= 1'b1;
    core_cycles(20);
    mode_request_narrow <= 1'b0;
    while (change_busy === 1'b1 || narrow_selected !== 1'b0) begin
      @(posedge core_clk);
    end
    core_cycles(100);
    if (change_busy !== 1'b0 || narrow_selected !== 1'b0) begin
      $error("request turned back during a change not followed");
      errors++;
    end
    // narrow mode shows the phase of pll_lo against pll_hi
    $display("timescale error over the changes: %.2f pll_hi periods settled, %.2f in wide mode, %.2f at any edge",
             worst_settled, worst_wide, worst_switching);
    if (worst_wide > 0.6) begin
      $error("timescale drifts across the changes");
      errors++;
    end
    if (worst_settled > 1.3) begin
      $error("timescale off by %.2f pll_hi periods after a change", worst_settled);
      errors++;
    end
    // during a switch also the dead time, taken as three until it is measured, and two to four to pll_lo
    if (worst_switching > 2.3) begin
      $error("timescale off by %.2f pll_hi periods during a change", worst_switching);
      errors++;
    end

    // a core reset in narrow mode returns to wide mode
    change_mode(1'b1, 1'b0);
    core_cycles(500);
    core_rst_n = 1'b0;
    mode_request_narrow = 1'b0;
    #30000;
    core_rst_n = 1'b1;
    core_cycles(100);
    if (narrow_selected !== 1'b0 || narrow_request !== 1'b0 || change_busy !== 1'b0 || gap_value !== 64'd0) begin
      $error("core reset did not return to wide mode");
      errors++;
    end

    // the converter follows 2 to 8 us after the switch, as the chip does
    switch_delay = 2000000;
    switch_spread = 6000000;
    for (int phase = 0; phase < 6; phase++) begin
      stopped_change_timed(1'b1, phase * 4073);
      stopped_change_timed(1'b0, phase * 4073);
    end
    change_with_reset(1'b1, 4);
    change_with_reset(1'b0, 13);
    change_in_converter_reset(1'b1);
    change_in_converter_reset(1'b0);

    // converter resets that end before the converter switches
    for (int i = 0; i < 3; i++) begin
      reset_before_switch(1'b1, 20 * i, 500000 + 1000000 * i);
      reset_before_switch(1'b0, 40 - 20 * i, 2500000 - 1000000 * i);
    end
    for (int i = 0; i < 3; i++) begin
      stopped_reset_before_switch(1'b1, 1'b1, 500000 + 1000000 * i);
      stopped_reset_before_switch(1'b0, 1'b1, 2500000 - 1000000 * i);
      stopped_reset_before_switch(1'b1, 1'b0, 2500000 - 1000000 * i);
      stopped_reset_before_switch(1'b0, 1'b0, 500000 + 1000000 * i);
    end
    for (int i = 0; i < 3; i++) begin
      reset_in_epoch_wait(1'b1, 300000 + 1500000 * i, 500000 + 1000000 * i);
      reset_in_epoch_wait(1'b0, 3300000 - 1500000 * i, 2500000 - 1000000 * i);
    end

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
