module mica_bb
  import mica_pkg::*;
(
  input  logic        pll_hi,
  input  logic        pll_lo,
  input  logic        adc_clk,
  input  logic [15:0] adc_data,
  input  logic        ring_clk,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        pps_out,
  output logic [63:0] time_out,
  input  logic        core_rst_n,
  input  logic        adc_rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  // clocks and resets
  logic core_clock;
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
  logic engine_core_reset_n;
  logic engine_ring_reset_n;

  // capture, converter FIFO and rate monitor
  logic count_reset_n;
  logic write_reset_n;
  logic write_clear;
  logic read_reset_n;
  logic write_valid;
  logic [31:0] write_data;
  logic write_chunk_start;
  logic write_ready;
  logic [47:0] capture_tag;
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

  // mode controller and timescale
  logic narrow_request;
  logic capture_hold;
  logic rate_check;
  logic change_busy;
  logic passes_held;
  logic advance_valid;
  logic [23:0] advance_samples;
  logic advance_done;
  logic new_epoch_after_change;
  logic [63:0] gap_value;
  logic [63:0] time_now;

  // registers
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
  logic stage_write;
  logic stage_applied;
  logic stage_late;

  // ring node register port
  logic register_request_valid;
  logic register_request_write;
  logic [15:0] register_request_address;
  logic [63:0] register_request_data;
  logic register_response_valid;
  logic [1:0] register_response_status;
  logic [63:0] register_response_data;

  // chunks and passes
  logic scheduler_busy;
  logic chunk_valid;
  logic chunk_buffer;
  logic [47:0] chunk_tag;
  logic [63:0] chunk_time;
  logic chunk_overrun;
  logic replay_read;
  logic replay_buffer;
  logic [8:0] replay_address;
  logic [1:0] replay_ram;
  logic epoch_end;
  logic loop_idle;
  logic [31:0] epoch_count;
  logic [47:0] epoch_stamp;
  logic [63:0] epoch_time;
  logic loop_overrun;

  // loop processor
  logic epoch_slot_valid;
  logic [3:0] epoch_slot;
  logic [3:0] epoch_index;
  logic epoch_done;
  logic [31:0] clock_bias;
  logic [31:0] clock_drift;
  logic clock_step_valid;
  logic [31:0] clock_step;
  logic loop_sum_request;
  logic [2:0] loop_sum_tap;
  logic [6:0] loop_sum_channel;
  logic loop_sum_antenna;
  logic loop_sum_grant;
  logic loop_sum_read_valid;
  logic [63:0] loop_sum_read_data;
  logic loop_context_request;
  logic loop_context_write;
  logic [6:0] loop_context_channel;
  logic [127:0] loop_context_write_data;
  logic loop_context_grant;
  logic loop_context_read_valid;
  logic [127:0] loop_context_read_data;
  logic loop_history_request;
  logic [10:0] loop_history_address;
  logic [38:0] loop_history_data;
  logic loop_history_grant;

  // chunk buffers
  logic [3:0] chunk_enable;
  logic [3:0] chunk_write;
  logic [3:0][7:0] chunk_address;
  logic [31:0] chunk_write_data;
  logic [3:0][31:0] chunk_read_data;

  // context memories and unit
  logic [1:0] context_enable;
  logic [1:0] context_write;
  logic [6:0] context_address;
  logic [1:0][63:0] context_write_data;
  logic [1:0][63:0] context_read_data;
  logic context_reserved;
  logic context_new_read;
  logic [6:0] context_new_channel;
  logic context_merge_read;
  logic context_merge_write;
  logic [6:0] context_merge_channel;
  logic context_capture_carrier;
  logic [2:0] context_capture_engine;
  logic ring_context_request;
  logic ring_context_write;
  logic ring_context_word;
  logic [6:0] ring_context_channel;
  logic [63:0] ring_context_write_data;
  logic ring_context_grant;
  logic ring_context_read_valid;
  logic [63:0] ring_context_read_data;

  // sum memories and unit
  logic [TAPS-1:0] sum_enable;
  logic [TAPS-1:0] sum_write;
  logic [TAPS-1:0][7:0] sum_address;
  logic [TAPS-1:0][63:0] sum_write_data;
  logic [TAPS-1:0][63:0] sum_read_data;
  logic sum_reserved;
  logic [TAPS-1:0] turn_sum_read;
  logic [TAPS-1:0][7:0] turn_sum_read_address;
  logic [TAPS-1:0] turn_sum_capture;
  logic [TAPS-1:0] turn_sum_write;
  logic [TAPS-1:0][7:0] turn_sum_write_address;
  logic [TAPS-1:0][2:0] turn_sum_engine;
  logic ring_sum_request;
  logic [2:0] ring_sum_tap;
  logic [6:0] ring_sum_channel;
  logic ring_sum_antenna;
  logic ring_sum_grant;
  logic ring_sum_read_valid;
  logic [63:0] ring_sum_read_data;

  // code memories and unit
  logic [2:0] code_enable;
  logic [2:0] code_write;
  logic [7:0] code_address;
  logic [255:0] code_write_data;
  logic [2:0][255:0] code_read_data;
  logic code_reserved;
  logic code_fetch;
  logic [5:0] code_select;
  logic [11:0] code_index;
  logic [11:0] code_length_m1;
  logic [63:0] code_window;
  logic ring_code_request;
  logic ring_code_write;
  logic [1:0] ring_code_memory;
  logic [7:0] ring_code_word;
  logic [1:0] ring_code_quarter;
  logic [63:0] ring_code_write_data;
  logic ring_code_grant;
  logic ring_code_read_valid;
  logic [63:0] ring_code_read_data;

  // history memory and unit
  logic history_enable;
  logic history_write;
  logic [10:0] history_address;
  logic [38:0] history_write_data;
  logic [38:0] history_read_data;
  logic ring_history_request;
  logic [10:0] ring_history_address;
  logic ring_history_grant;
  logic ring_history_read_valid;
  logic [38:0] ring_history_read_data;

  // engines
  logic [7:0] load_valid;
  logic [7:0][5:0] load_address;
  logic [7:0][31:0] load_data;
  logic [7:0] engine_replay_valid;
  logic [7:0][31:0] engine_replay_data;
  logic [7:0][31:0] engine_store_data;
  logic ring_entry_valid;
  logic [15:0] ring_entry_data;
  logic [8:0] ring_hop_valid;
  logic [8:0][15:0] ring_hop_data;

  // the top's four chains are stitched after placement, which then drives these outputs.
  assign scan_out[3:0] = '0;

  clock_reset_unit u_clock_reset (
    .pll_hi          (pll_hi),
    .pll_lo          (pll_lo),
    .adc_clk         (adc_clk),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .adc_rst_n       (adc_rst_n),
    .ring_rst_n      (ring_rst_n),
    .narrow_request  (narrow_request),
    .core_clk        (core_clock),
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

  // converter path
  capture u_capture (
    .test_mode         (test_mode),
    .adc_clock         (adc_clock),
    .adc_data          (adc_data),
    .count_reset_n     (count_reset_n),
    .write_reset_n     (write_reset_n),
    .write_clear       (write_clear),
    .core_clk          (core_clock),
    .read_reset_n      (read_reset_n),
    .capture_enable    (control[0]),
    .capture_hold      (capture_hold),
    .narrow_request    (narrow_request),
    .gap_toggle        (gap_toggle),
    .gap_tens          (gap_tens),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_chunk_start (write_chunk_start),
    .write_ready       (write_ready),
    .chunk_tag         (capture_tag),
    .adc_edge_toggle   (adc_edge_toggle),
    .marker_toggle     (marker_toggle),
    .start_toggle      (start_toggle),
    .restart_toggle    (restart_toggle),
    .capture_running   (capture_running),
    .capture_held      (capture_held),
    .converter_ready   (converter_ready),
    .fifo_overflow     (fifo_overflow)
  );

  async_fifo u_adc_fifo (
    .test_mode         (test_mode),
    .write_clock       (adc_clock),
    .adc_reset_n       (adc_reset_n),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_chunk_start (write_chunk_start),
    .write_ready       (write_ready),
    .chunk_tag         (capture_tag),
    .count_reset_n     (count_reset_n),
    .write_reset_n     (write_reset_n),
    .write_clear       (write_clear),
    .read_clock        (core_clock),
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
    .test_mode       (test_mode),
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

  mode_controller u_mode (
    .core_clk               (core_clock),
    .core_reset_n           (core_reset_n),
    .test_mode              (test_mode),
    .mode_request_narrow    (control[1]),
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
    .passes_held            (passes_held),
    .advance_valid          (advance_valid),
    .advance_samples        (advance_samples),
    .new_epoch_after_change (new_epoch_after_change),
    .gap_value              (gap_value)
  );

  timescale u_timescale (
    .core_clk         (core_clock),
    .core_reset_n     (core_reset_n),
    .test_mode        (test_mode),
    .time_inc         (time_inc),
    .time_inc_valid   (time_inc_valid),
    .narrow_enabled   (narrow_enabled),
    .dead_time        (dead_time),
    .dead_time_valid  (dead_time_valid),
    .time_set_valid   (time_set_valid),
    .time_set_value   (time_set_value),
    .time_step_valid  (time_step_valid),
    .time_step_value  (time_step_value),
    .clock_step_valid (clock_step_valid),
    .clock_step_value (clock_step),
    .pps_enable       (control[5]),
    .time_out         (time_out),
    .pps_out          (pps_out),
    .time_now         (time_now)
  );

  // ring: entry, top node, engines 0 to 7, exit
  ring_entry u_ring_entry (
    .ring_clk  (ring_clock),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_entry_valid),
    .out_data  (ring_entry_data)
  );

  ring_node u_ring (
    .ring_clk        (ring_clock),
    .ring_rst_n      (ring_reset_n),
    .in_valid        (ring_entry_valid),
    .in_data         (ring_entry_data),
    .out_valid       (ring_hop_valid[0]),
    .out_data        (ring_hop_data[0]),
    .core_clk        (core_clock),
    .core_rst_n      (core_reset_n),
    .request_valid   (register_request_valid),
    .request_write   (register_request_write),
    .request_address (register_request_address),
    .request_data    (register_request_data),
    .response_valid  (register_response_valid),
    .response_status (register_response_status),
    .response_data   (register_response_data)
  );

  ring_exit u_ring_exit (
    .ring_clk   (ring_clock),
    .ring_rst_n (ring_reset_n),
    .in_valid   (ring_hop_valid[8]),
    .in_data    (ring_hop_data[8]),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data)
  );

  register_block u_registers (
    .clock               (core_clock),
    .reset_n             (core_reset_n),
    .test_mode           (test_mode),
    .request_valid       (register_request_valid),
    .request_write       (register_request_write),
    .request_address     (register_request_address),
    .request_data        (register_request_data),
    .response_valid      (register_response_valid),
    .response_status     (register_response_status),
    .response_data       (register_response_data),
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
    .gap                 (gap_value),
    .clock_bias          (clock_bias),
    .clock_drift         (clock_drift),
    .time_now            (time_now),
    .context_request     (ring_context_request),
    .context_write       (ring_context_write),
    .context_word        (ring_context_word),
    .context_channel     (ring_context_channel),
    .context_write_data  (ring_context_write_data),
    .context_grant       (ring_context_grant),
    .context_read_valid  (ring_context_read_valid),
    .context_read_data   (ring_context_read_data),
    .history_request     (ring_history_request),
    .history_address     (ring_history_address),
    .history_grant       (ring_history_grant),
    .history_read_valid  (ring_history_read_valid),
    .history_read_data   (ring_history_read_data),
    .sum_request         (ring_sum_request),
    .sum_tap             (ring_sum_tap),
    .sum_channel         (ring_sum_channel),
    .sum_antenna         (ring_sum_antenna),
    .sum_grant           (ring_sum_grant),
    .sum_read_valid      (ring_sum_read_valid),
    .sum_read_data       (ring_sum_read_data),
    .code_request        (ring_code_request),
    .code_write          (ring_code_write),
    .code_memory         (ring_code_memory),
    .code_word           (ring_code_word),
    .code_quarter        (ring_code_quarter),
    .code_write_data     (ring_code_write_data),
    .code_grant          (ring_code_grant),
    .code_read_valid     (ring_code_read_valid),
    .code_read_data      (ring_code_read_data)
  );

  // chunk buffers and passes
  chunk_control u_chunk (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .test_mode        (test_mode),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_chunk_start (word_chunk_start),
    .word_chunk_tag   (word_chunk_tag),
    .time_now         (time_now),
    .scheduler_busy   (scheduler_busy),
    .chunk_valid      (chunk_valid),
    .chunk_buffer     (chunk_buffer),
    .chunk_tag        (chunk_tag),
    .chunk_time       (chunk_time),
    .chunk_overrun    (chunk_overrun),
    .replay_read      (replay_read),
    .replay_buffer    (replay_buffer),
    .replay_address   (replay_address),
    .ram_enable       (chunk_enable),
    .ram_write        (chunk_write),
    .ram_address      (chunk_address),
    .ram_write_data   (chunk_write_data)
  );

  chunk_ram u_chunk_ram0 (
    .clock      (core_clock),
    .reset_n    (core_reset_n),
    .test_mode  (test_mode),
    .enable     (chunk_enable[0]),
    .write      (chunk_write[0]),
    .address    (chunk_address[0]),
    .write_data (chunk_write_data),
    .read_data  (chunk_read_data[0])
  );

  chunk_ram u_chunk_ram1 (
    .clock      (core_clock),
    .reset_n    (core_reset_n),
    .test_mode  (test_mode),
    .enable     (chunk_enable[1]),
    .write      (chunk_write[1]),
    .address    (chunk_address[1]),
    .write_data (chunk_write_data),
    .read_data  (chunk_read_data[1])
  );

  chunk_ram u_chunk_ram2 (
    .clock      (core_clock),
    .reset_n    (core_reset_n),
    .test_mode  (test_mode),
    .enable     (chunk_enable[2]),
    .write      (chunk_write[2]),
    .address    (chunk_address[2]),
    .write_data (chunk_write_data),
    .read_data  (chunk_read_data[2])
  );

  chunk_ram u_chunk_ram3 (
    .clock      (core_clock),
    .reset_n    (core_reset_n),
    .test_mode  (test_mode),
    .enable     (chunk_enable[3]),
    .write      (chunk_write[3]),
    .address    (chunk_address[3]),
    .write_data (chunk_write_data),
    .read_data  (chunk_read_data[3])
  );

  pass_scheduler u_scheduler (
    .clock                   (core_clock),
    .reset_n                 (core_reset_n),
    .test_mode               (test_mode),
    .chunk_valid             (chunk_valid),
    .chunk_buffer            (chunk_buffer),
    .chunk_tag               (chunk_tag),
    .chunk_time              (chunk_time),
    .busy                    (scheduler_busy),
    .replay_read             (replay_read),
    .replay_buffer           (replay_buffer),
    .replay_address          (replay_address),
    .replay_ram              (replay_ram),
    .epoch_chunks            (epoch_chunks),
    .narrow                  (narrow_selected),
    .change_busy             (passes_held),
    .new_epoch_after_change  (new_epoch_after_change),
    .epoch_end               (epoch_end),
    .loop_idle               (loop_idle),
    .epoch_count             (epoch_count),
    .epoch_stamp             (epoch_stamp),
    .epoch_time              (epoch_time),
    .loop_overrun            (loop_overrun),
    .epoch_slot_valid        (epoch_slot_valid),
    .epoch_slot              (epoch_slot),
    .epoch_index             (epoch_index),
    .epoch_done              (epoch_done),
    .loop_context_request    (loop_context_request),
    .stage_armed             (stage_armed),
    .stage_target            (stage_target),
    .stage_write             (stage_write),
    .stage_applied           (stage_applied),
    .stage_late              (stage_late),
    .signal_offset           (signal_offset),
    .signal_code_inc         (signal_code_inc),
    .signal_length_m1        (signal_length_m1),
    .signal_boc              (signal_boc),
    .signal_ratio            (signal_ratio),
    .signal_spacing          (signal_spacing),
    .context_reserved        (context_reserved),
    .context_new_read        (context_new_read),
    .context_new_channel     (context_new_channel),
    .context_merge_read      (context_merge_read),
    .context_merge_write     (context_merge_write),
    .context_merge_channel   (context_merge_channel),
    .context_capture_carrier (context_capture_carrier),
    .context_capture_engine  (context_capture_engine),
    .context_data            (context_read_data),
    .sum_reserved            (sum_reserved),
    .sum_read                (turn_sum_read),
    .sum_read_address        (turn_sum_read_address),
    .sum_capture             (turn_sum_capture),
    .sum_write               (turn_sum_write),
    .sum_write_address       (turn_sum_write_address),
    .sum_engine              (turn_sum_engine),
    .sum_data                (sum_read_data),
    .code_reserved           (code_reserved),
    .code_fetch              (code_fetch),
    .code_select             (code_select),
    .code_index              (code_index),
    .code_length_m1          (code_length_m1),
    .code_window             (code_window),
    .load_valid              (load_valid),
    .load_address            (load_address),
    .load_data               (load_data)
  );

  replay_tree u_replay (
    .clock               (core_clock),
    .reset_n             (core_reset_n),
    .test_mode           (test_mode),
    .replay_read         (replay_read),
    .replay_ram          (replay_ram),
    .chunk_data          (chunk_read_data),
    .engine_replay_valid (engine_replay_valid),
    .engine_replay_data  (engine_replay_data)
  );

  // channel contexts
  context_unit u_context (
    .clock           (core_clock),
    .reset_n         (core_reset_n),
    .test_mode       (test_mode),
    .ram_enable      (context_enable),
    .ram_write       (context_write),
    .ram_address     (context_address),
    .ram_write_data  (context_write_data),
    .ram_read_data   (context_read_data),
    .reserved        (context_reserved),
    .new_read        (context_new_read),
    .new_channel     (context_new_channel),
    .merge_read      (context_merge_read),
    .merge_write     (context_merge_write),
    .merge_channel   (context_merge_channel),
    .capture_carrier (context_capture_carrier),
    .capture_engine  (context_capture_engine),
    .store_data      (engine_store_data),
    .stage_write     (stage_write),
    .stage_channel   (stage_channel),
    .stage_words     (stage_words),
    .loop_request    (loop_context_request),
    .loop_write      (loop_context_write),
    .loop_channel    (loop_context_channel),
    .loop_write_data (loop_context_write_data),
    .loop_grant      (loop_context_grant),
    .loop_read_valid (loop_context_read_valid),
    .loop_read_data  (loop_context_read_data),
    .ring_request    (ring_context_request),
    .ring_write      (ring_context_write),
    .ring_word       (ring_context_word),
    .ring_channel    (ring_context_channel),
    .ring_write_data (ring_context_write_data),
    .ring_grant      (ring_context_grant),
    .ring_read_valid (ring_context_read_valid),
    .ring_read_data  (ring_context_read_data)
  );

  context_ram u_context_ram0 (
    .clock      (core_clock),
    .reset_n    (core_reset_n),
    .test_mode  (test_mode),
    .enable     (context_enable[0]),
    .write      (context_write[0]),
    .address    (context_address),
    .write_data (context_write_data[0]),
    .read_data  (context_read_data[0])
  );

  context_ram u_context_ram1 (
    .clock      (core_clock),
    .reset_n    (core_reset_n),
    .test_mode  (test_mode),
    .enable     (context_enable[1]),
    .write      (context_write[1]),
    .address    (context_address),
    .write_data (context_write_data[1]),
    .read_data  (context_read_data[1])
  );

  // millisecond sums
  sum_unit u_sums (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .test_mode          (test_mode),
    .ram_enable         (sum_enable),
    .ram_write          (sum_write),
    .ram_address        (sum_address),
    .ram_write_data     (sum_write_data),
    .ram_read_data      (sum_read_data),
    .reserved           (sum_reserved),
    .turn_read          (turn_sum_read),
    .turn_read_address  (turn_sum_read_address),
    .turn_capture       (turn_sum_capture),
    .turn_write         (turn_sum_write),
    .turn_write_address (turn_sum_write_address),
    .turn_engine        (turn_sum_engine),
    .store_data         (engine_store_data),
    .loop_request       (loop_sum_request),
    .loop_tap           (loop_sum_tap),
    .loop_channel       (loop_sum_channel),
    .loop_antenna       (loop_sum_antenna),
    .loop_grant         (loop_sum_grant),
    .loop_read_valid    (loop_sum_read_valid),
    .loop_read_data     (loop_sum_read_data),
    .ring_request       (ring_sum_request),
    .ring_tap           (ring_sum_tap),
    .ring_channel       (ring_sum_channel),
    .ring_antenna       (ring_sum_antenna),
    .ring_grant         (ring_sum_grant),
    .ring_read_valid    (ring_sum_read_valid),
    .ring_read_data     (ring_sum_read_data)
  );

  for (genvar k = 0; k < TAPS; k++) begin : g_sum
    sum_ram u_sum_ram (
      .clock      (core_clock),
      .reset_n    (core_reset_n),
      .test_mode  (test_mode),
      .enable     (sum_enable[k]),
      .write      (sum_write[k]),
      .address    (sum_address[k]),
      .write_data (sum_write_data[k]),
      .read_data  (sum_read_data[k])
    );
  end

  // primary codes
  code_unit u_code (
    .clock           (core_clock),
    .reset_n         (core_reset_n),
    .test_mode       (test_mode),
    .ram_enable      (code_enable),
    .ram_write       (code_write),
    .ram_address     (code_address),
    .ram_write_data  (code_write_data),
    .ram_read_data   (code_read_data),
    .reserved        (code_reserved),
    .fetch           (code_fetch),
    .fetch_select    (code_select),
    .fetch_index     (code_index),
    .fetch_length_m1 (code_length_m1),
    .window          (code_window),
    .ring_request    (ring_code_request),
    .ring_write      (ring_code_write),
    .ring_memory     (ring_code_memory),
    .ring_word       (ring_code_word),
    .ring_quarter    (ring_code_quarter),
    .ring_write_data (ring_code_write_data),
    .ring_grant      (ring_code_grant),
    .ring_read_valid (ring_code_read_valid),
    .ring_read_data  (ring_code_read_data)
  );

  code_ram u_code_ram0 (
    .clock      (core_clock),
    .reset_n    (core_reset_n),
    .test_mode  (test_mode),
    .enable     (code_enable[0]),
    .write      (code_write[0]),
    .address    (code_address),
    .write_data (code_write_data),
    .read_data  (code_read_data[0])
  );

  code_ram u_code_ram1 (
    .clock      (core_clock),
    .reset_n    (core_reset_n),
    .test_mode  (test_mode),
    .enable     (code_enable[1]),
    .write      (code_write[1]),
    .address    (code_address),
    .write_data (code_write_data),
    .read_data  (code_read_data[1])
  );

  code_ram u_code_ram2 (
    .clock      (core_clock),
    .reset_n    (core_reset_n),
    .test_mode  (test_mode),
    .enable     (code_enable[2]),
    .write      (code_write[2]),
    .address    (code_address),
    .write_data (code_write_data),
    .read_data  (code_read_data[2])
  );

  // phase history
  history_unit u_history (
    .clock           (core_clock),
    .reset_n         (core_reset_n),
    .test_mode       (test_mode),
    .ram_enable      (history_enable),
    .ram_write       (history_write),
    .ram_address     (history_address),
    .ram_write_data  (history_write_data),
    .ram_read_data   (history_read_data),
    .loop_request    (loop_history_request),
    .loop_address    (loop_history_address),
    .loop_data       (loop_history_data),
    .loop_grant      (loop_history_grant),
    .ring_request    (ring_history_request),
    .ring_address    (ring_history_address),
    .ring_grant      (ring_history_grant),
    .ring_read_valid (ring_history_read_valid),
    .ring_read_data  (ring_history_read_data)
  );

  history_ram u_history_ram (
    .clock      (core_clock),
    .reset_n    (core_reset_n),
    .test_mode  (test_mode),
    .enable     (history_enable),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_write_data),
    .read_data  (history_read_data)
  );

  // loop processor
  loop_processor u_loop (
    .clock                (core_clock),
    .reset_n              (core_reset_n),
    .test_mode            (test_mode),
    .epoch_slot_valid     (epoch_slot_valid),
    .epoch_slot           (epoch_slot),
    .epoch_index          (epoch_index),
    .epoch_done           (epoch_done),
    .advance_valid        (advance_valid),
    .advance_samples      (advance_samples),
    .advance_done         (advance_done),
    .carrier_loop_enable  (control[2]),
    .code_loop_enable     (control[3]),
    .clock_filter_enable  (control[4]),
    .carrier_gain         (carrier_gain),
    .code_gain            (code_gain),
    .clock_gain           (clock_gain),
    .clock_measure_valid  (clock_measure_valid),
    .clock_measure        (clock_measure),
    .clock_bias           (clock_bias),
    .clock_drift          (clock_drift),
    .clock_step_valid     (clock_step_valid),
    .clock_step           (clock_step),
    .signal_offset        (signal_offset),
    .signal_code_inc      (signal_code_inc),
    .signal_length_m1     (signal_length_m1),
    .signal_ratio         (signal_ratio),
    .sum_request          (loop_sum_request),
    .sum_tap              (loop_sum_tap),
    .sum_channel          (loop_sum_channel),
    .sum_antenna          (loop_sum_antenna),
    .sum_grant            (loop_sum_grant),
    .sum_read_valid       (loop_sum_read_valid),
    .sum_read_data        (loop_sum_read_data),
    .context_request      (loop_context_request),
    .context_write        (loop_context_write),
    .context_channel      (loop_context_channel),
    .context_write_data   (loop_context_write_data),
    .context_grant        (loop_context_grant),
    .context_read_valid   (loop_context_read_valid),
    .context_read_data    (loop_context_read_data),
    .history_request      (loop_history_request),
    .history_address      (loop_history_address),
    .history_data         (loop_history_data),
    .history_grant        (loop_history_grant)
  );

  // correlator engines, with their resets through a register pipeline
  reset_pipeline u_engine_core_reset (
    .clock             (core_clock),
    .reset_n           (core_reset_n),
    .pipelined_reset_n (engine_core_reset_n)
  );

  // one stage only on the ring side: with the register in each engine's pins
  // it releases every engine node no later than the first flit after the
  // reset can reach it.
  reset_pipeline #(
    .STAGES (1)
  ) u_engine_ring_reset (
    .clock             (ring_clock),
    .reset_n           (ring_reset_n),
    .pipelined_reset_n (engine_ring_reset_n)
  );

  corr_engine u_engine0 (
    .core_clk       (core_clock),
    .ring_clk       (ring_clock),
    .core_rst_n     (engine_core_reset_n),
    .ring_rst_n     (engine_ring_reset_n),
    .replay_valid   (engine_replay_valid[0]),
    .replay_data    (engine_replay_data[0]),
    .load_valid     (load_valid[0]),
    .load_addr      (load_address[0]),
    .load_data      (load_data[0]),
    .store_valid    (),
    .store_addr     (),
    .store_data     (engine_store_data[0]),
    .ring_in_valid  (ring_hop_valid[0]),
    .ring_in_data   (ring_hop_data[0]),
    .ring_out_valid (ring_hop_valid[1]),
    .ring_out_data  (ring_hop_data[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  corr_engine u_engine1 (
    .core_clk       (core_clock),
    .ring_clk       (ring_clock),
    .core_rst_n     (engine_core_reset_n),
    .ring_rst_n     (engine_ring_reset_n),
    .replay_valid   (engine_replay_valid[1]),
    .replay_data    (engine_replay_data[1]),
    .load_valid     (load_valid[1]),
    .load_addr      (load_address[1]),
    .load_data      (load_data[1]),
    .store_valid    (),
    .store_addr     (),
    .store_data     (engine_store_data[1]),
    .ring_in_valid  (ring_hop_valid[1]),
    .ring_in_data   (ring_hop_data[1]),
    .ring_out_valid (ring_hop_valid[2]),
    .ring_out_data  (ring_hop_data[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  corr_engine u_engine2 (
    .core_clk       (core_clock),
    .ring_clk       (ring_clock),
    .core_rst_n     (engine_core_reset_n),
    .ring_rst_n     (engine_ring_reset_n),
    .replay_valid   (engine_replay_valid[2]),
    .replay_data    (engine_replay_data[2]),
    .load_valid     (load_valid[2]),
    .load_addr      (load_address[2]),
    .load_data      (load_data[2]),
    .store_valid    (),
    .store_addr     (),
    .store_data     (engine_store_data[2]),
    .ring_in_valid  (ring_hop_valid[2]),
    .ring_in_data   (ring_hop_data[2]),
    .ring_out_valid (ring_hop_valid[3]),
    .ring_out_data  (ring_hop_data[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  corr_engine u_engine3 (
    .core_clk       (core_clock),
    .ring_clk       (ring_clock),
    .core_rst_n     (engine_core_reset_n),
    .ring_rst_n     (engine_ring_reset_n),
    .replay_valid   (engine_replay_valid[3]),
    .replay_data    (engine_replay_data[3]),
    .load_valid     (load_valid[3]),
    .load_addr      (load_address[3]),
    .load_data      (load_data[3]),
    .store_valid    (),
    .store_addr     (),
    .store_data     (engine_store_data[3]),
    .ring_in_valid  (ring_hop_valid[3]),
    .ring_in_data   (ring_hop_data[3]),
    .ring_out_valid (ring_hop_valid[4]),
    .ring_out_data  (ring_hop_data[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  corr_engine u_engine4 (
    .core_clk       (core_clock),
    .ring_clk       (ring_clock),
    .core_rst_n     (engine_core_reset_n),
    .ring_rst_n     (engine_ring_reset_n),
    .replay_valid   (engine_replay_valid[4]),
    .replay_data    (engine_replay_data[4]),
    .load_valid     (load_valid[4]),
    .load_addr      (load_address[4]),
    .load_data      (load_data[4]),
    .store_valid    (),
    .store_addr     (),
    .store_data     (engine_store_data[4]),
    .ring_in_valid  (ring_hop_valid[4]),
    .ring_in_data   (ring_hop_data[4]),
    .ring_out_valid (ring_hop_valid[5]),
    .ring_out_data  (ring_hop_data[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  corr_engine u_engine5 (
    .core_clk       (core_clock),
    .ring_clk       (ring_clock),
    .core_rst_n     (engine_core_reset_n),
    .ring_rst_n     (engine_ring_reset_n),
    .replay_valid   (engine_replay_valid[5]),
    .replay_data    (engine_replay_data[5]),
    .load_valid     (load_valid[5]),
    .load_addr      (load_address[5]),
    .load_data      (load_data[5]),
    .store_valid    (),
    .store_addr     (),
    .store_data     (engine_store_data[5]),
    .ring_in_valid  (ring_hop_valid[5]),
    .ring_in_data   (ring_hop_data[5]),
    .ring_out_valid (ring_hop_valid[6]),
    .ring_out_data  (ring_hop_data[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  corr_engine u_engine6 (
    .core_clk       (core_clock),
    .ring_clk       (ring_clock),
    .core_rst_n     (engine_core_reset_n),
    .ring_rst_n     (engine_ring_reset_n),
    .replay_valid   (engine_replay_valid[6]),
    .replay_data    (engine_replay_data[6]),
    .load_valid     (load_valid[6]),
    .load_addr      (load_address[6]),
    .load_data      (load_data[6]),
    .store_valid    (),
    .store_addr     (),
    .store_data     (engine_store_data[6]),
    .ring_in_valid  (ring_hop_valid[6]),
    .ring_in_data   (ring_hop_data[6]),
    .ring_out_valid (ring_hop_valid[7]),
    .ring_out_data  (ring_hop_data[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  corr_engine u_engine7 (
    .core_clk       (core_clock),
    .ring_clk       (ring_clock),
    .core_rst_n     (engine_core_reset_n),
    .ring_rst_n     (engine_ring_reset_n),
    .replay_valid   (engine_replay_valid[7]),
    .replay_data    (engine_replay_data[7]),
    .load_valid     (load_valid[7]),
    .load_addr      (load_address[7]),
    .load_data      (load_data[7]),
    .store_valid    (),
    .store_addr     (),
    .store_data     (engine_store_data[7]),
    .ring_in_valid  (ring_hop_valid[7]),
    .ring_in_data   (ring_hop_data[7]),
    .ring_out_valid (ring_hop_valid[8]),
    .ring_out_data  (ring_hop_data[8]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:32]),
    .scan_out       (scan_out[35:32])
  );

endmodule
