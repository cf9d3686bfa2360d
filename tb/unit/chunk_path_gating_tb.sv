`timescale 1ns / 1ps

module chunk_path_gating_tb;
  import mica_pkg::*;

  localparam int CYCLES = 1200000;
  localparam int WORD_PERIOD = 20;
  localparam int FAST_WORD_PERIOD = 15;
  localparam int GATES = 11;
  localparam int REPORT_LIMIT = 20;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  int cycle = 0;
  int errors = 0;
  int compares = 0;
  int reads = 0;
  logic checking = 1'b0;

  // shared stimulus
  logic word_valid = 1'b0;
  logic [31:0] word_data = '0;
  logic word_chunk_start = 1'b0;
  logic [47:0] word_chunk_tag = '0;
  logic [63:0] time_now = '0;
  logic [15:0] epoch_chunks = 16'h0302;
  logic narrow = 1'b0;
  logic change_busy = 1'b0;
  logic new_epoch_after_change = 1'b0;
  logic epoch_done = 1'b0;
  logic loop_context_request = 1'b0;
  logic stage_armed = 1'b0;
  logic [47:0] stage_target = '0;
  logic [3:0][31:0] signal_offset = '0;
  logic [3:0][31:0] signal_code_inc = '0;
  logic [3:0][11:0] signal_length_m1 = '0;
  logic [3:0] signal_boc = '0;
  logic [3:0][23:0] signal_ratio = '0;
  logic [3:0][3:0] signal_spacing = '0;
  logic [1:0][63:0] context_data = '0;
  logic [TAPS-1:0][63:0] sum_data = '0;
  logic [63:0] code_window = '0;

  // each copy: 0 gated, 1 with every gate held open by test_mode
  logic [1:0] scheduler_busy;
  logic [1:0] chunk_valid;
  logic [1:0] chunk_buffer;
  logic [1:0][47:0] chunk_tag;
  logic [1:0][63:0] chunk_time;
  logic [1:0] chunk_overrun;
  logic [1:0][3:0] ram_enable;
  logic [1:0][3:0] ram_write;
  logic [1:0][3:0][7:0] ram_address;
  logic [1:0][31:0] ram_write_data;
  logic [1:0] replay_read;
  logic [1:0] replay_buffer;
  logic [1:0][8:0] replay_address;
  logic [1:0][1:0] replay_ram;
  logic [1:0] epoch_end;
  logic [1:0] loop_idle;
  logic [1:0][31:0] epoch_count;
  logic [1:0][47:0] epoch_stamp;
  logic [1:0][63:0] epoch_time;
  logic [1:0] loop_overrun;
  logic [1:0] epoch_slot_valid;
  logic [1:0][3:0] epoch_slot;
  logic [1:0][3:0] epoch_index;
  logic [1:0] stage_write;
  logic [1:0] stage_applied;
  logic [1:0] stage_late;
  logic [1:0] context_reserved;
  logic [1:0] context_new_read;
  logic [1:0][6:0] context_new_channel;
  logic [1:0] context_merge_read;
  logic [1:0] context_merge_write;
  logic [1:0][6:0] context_merge_channel;
  logic [1:0] context_capture_carrier;
  logic [1:0][2:0] context_capture_engine;
  logic [1:0] sum_reserved;
  logic [1:0][TAPS-1:0] sum_read;
  logic [1:0][TAPS-1:0][7:0] sum_read_address;
  logic [1:0][TAPS-1:0] sum_capture;
  logic [1:0][TAPS-1:0] sum_write;
  logic [1:0][TAPS-1:0][7:0] sum_write_address;
  logic [1:0][TAPS-1:0][2:0] sum_engine;
  logic [1:0] code_reserved;
  logic [1:0] code_fetch;
  logic [1:0][5:0] code_select;
  logic [1:0][11:0] code_index;
  logic [1:0][11:0] code_length_m1;
  logic [1:0][7:0] load_valid;
  logic [1:0][7:0][5:0] load_address;
  logic [1:0][7:0][31:0] load_data;
  logic [1:0][7:0] engine_replay_valid;
  logic [1:0][7:0][31:0] engine_replay_data;

  // chunk buffers, on the gated copy's pins
  logic [3:0][31:0] chunk_read_data;
  logic [3:0][31:0] macro_shadow;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    chunk_control u_chunk (
      .clock            (clock),
      .reset_n          (reset_n),
      .test_mode        (c == 1),
      .word_valid       (word_valid),
      .word_data        (word_data),
      .word_chunk_start (word_chunk_start),
      .word_chunk_tag   (word_chunk_tag),
      .time_now         (time_now),
      .scheduler_busy   (scheduler_busy[c]),
      .chunk_valid      (chunk_valid[c]),
      .chunk_buffer     (chunk_buffer[c]),
      .chunk_tag        (chunk_tag[c]),
      .chunk_time       (chunk_time[c]),
      .chunk_overrun    (chunk_overrun[c]),
      .replay_read      (replay_read[c]),
      .replay_buffer    (replay_buffer[c]),
      .replay_address   (replay_address[c]),
      .ram_enable       (ram_enable[c]),
      .ram_write        (ram_write[c]),
      .ram_address      (ram_address[c]),
      .ram_write_data   (ram_write_data[c])
    );

    pass_scheduler u_scheduler (
      .clock                   (clock),
      .reset_n                 (reset_n),
      .test_mode               (c == 1),
      .chunk_valid             (chunk_valid[c]),
      .chunk_buffer            (chunk_buffer[c]),
      .chunk_tag               (chunk_tag[c]),
      .chunk_time              (chunk_time[c]),
      .busy                    (scheduler_busy[c]),
      .replay_read             (replay_read[c]),
      .replay_buffer           (replay_buffer[c]),
      .replay_address          (replay_address[c]),
      .replay_ram              (replay_ram[c]),
      .epoch_chunks            (epoch_chunks),
      .narrow                  (narrow),
      .change_busy             (change_busy),
      .new_epoch_after_change  (new_epoch_after_change),
      .epoch_end               (epoch_end[c]),
      .loop_idle               (loop_idle[c]),
      .epoch_count             (epoch_count[c]),
      .epoch_stamp             (epoch_stamp[c]),
      .epoch_time              (epoch_time[c]),
      .loop_overrun            (loop_overrun[c]),
      .epoch_slot_valid        (epoch_slot_valid[c]),
      .epoch_slot              (epoch_slot[c]),
      .epoch_index             (epoch_index[c]),
      .epoch_done              (epoch_done),
      .loop_context_request    (loop_context_request),
      .stage_armed             (stage_armed),
      .stage_target            (stage_target),
      .stage_write             (stage_write[c]),
      .stage_applied           (stage_applied[c]),
      .stage_late              (stage_late[c]),
      .signal_offset           (signal_offset),
      .signal_code_inc         (signal_code_inc),
      .signal_length_m1        (signal_length_m1),
      .signal_boc              (signal_boc),
      .signal_ratio            (signal_ratio),
      .signal_spacing          (signal_spacing),
      .context_reserved        (context_reserved[c]),
      .context_new_read        (context_new_read[c]),
      .context_new_channel     (context_new_channel[c]),
      .context_merge_read      (context_merge_read[c]),
      .context_merge_write     (context_merge_write[c]),
      .context_merge_channel   (context_merge_channel[c]),
      .context_capture_carrier (context_capture_carrier[c]),
      .context_capture_engine  (context_capture_engine[c]),
      .context_data            (context_data),
      .sum_reserved            (sum_reserved[c]),
      .sum_read                (sum_read[c]),
      .sum_read_address        (sum_read_address[c]),
      .sum_capture             (sum_capture[c]),
      .sum_write               (sum_write[c]),
      .sum_write_address       (sum_write_address[c]),
      .sum_engine              (sum_engine[c]),
      .sum_data                (sum_data),
      .code_reserved           (code_reserved[c]),
      .code_fetch              (code_fetch[c]),
      .code_select             (code_select[c]),
      .code_index              (code_index[c]),
      .code_length_m1          (code_length_m1[c]),
      .code_window             (code_window),
      .load_valid              (load_valid[c]),
      .load_address            (load_address[c]),
      .load_data               (load_data[c])
    );

    replay_tree u_replay (
      .clock               (clock),
      .reset_n             (reset_n),
      .test_mode           (c == 1),
      .replay_read         (replay_read[c]),
      .replay_ram          (replay_ram[c]),
      .chunk_data          (chunk_read_data),
      .engine_replay_valid (engine_replay_valid[c]),
      .engine_replay_data  (engine_replay_data[c])
    );
  end

  // test_mode also frees the SRAM's own gate, so the wrappers have no open copy; their output register is
  // checked against the macro output of the cycle before instead
  for (genvar m = 0; m < 4; m++) begin : g_ram
    chunk_ram u_chunk_ram (
      .clock      (clock),
      .reset_n    (reset_n),
      .test_mode  (1'b0),
      .enable     (ram_enable[0][m]),
      .write      (ram_write[0][m]),
      .address    (ram_address[0][m]),
      .write_data (ram_write_data[0]),
      .read_data  (chunk_read_data[m])
    );
  end

  always @(posedge clock) begin
    macro_shadow[0] <= g_ram[0].u_chunk_ram.macro_data;
    macro_shadow[1] <= g_ram[1].u_chunk_ram.macro_data;
    macro_shadow[2] <= g_ram[2].u_chunk_ram.macro_data;
    macro_shadow[3] <= g_ram[3].u_chunk_ram.macro_data;
  end

  always #1 clock = ~clock;

  // comparison
  task automatic mismatch(input string name, input logic [511:0] gated, input logic [511:0] ungated);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("cycle %0d: %s differs, gated %0h, ungated %0h", cycle, name, gated, ungated);
    end
  endtask

  task automatic same(input string name, input logic [511:0] gated, input logic [511:0] ungated);
    compares++;
    if (gated !== ungated) begin
      mismatch(name, gated, ungated);
    end
  endtask

  task automatic compare_outputs;
    same("scheduler_busy", scheduler_busy[0], scheduler_busy[1]);
    same("chunk_valid", chunk_valid[0], chunk_valid[1]);
    same("chunk_buffer", chunk_buffer[0], chunk_buffer[1]);
    same("chunk_tag", chunk_tag[0], chunk_tag[1]);
    same("chunk_time", chunk_time[0], chunk_time[1]);
    same("chunk_overrun", chunk_overrun[0], chunk_overrun[1]);
    same("ram_enable", ram_enable[0], ram_enable[1]);
    same("ram_write", ram_write[0], ram_write[1]);
    same("ram_address", ram_address[0], ram_address[1]);
    same("ram_write_data", ram_write_data[0], ram_write_data[1]);
    same("replay_read", replay_read[0], replay_read[1]);
    same("replay_buffer", replay_buffer[0], replay_buffer[1]);
    same("replay_address", replay_address[0], replay_address[1]);
    same("replay_ram", replay_ram[0], replay_ram[1]);
    same("epoch_end", epoch_end[0], epoch_end[1]);
    same("loop_idle", loop_idle[0], loop_idle[1]);
    same("epoch_count", epoch_count[0], epoch_count[1]);
    same("epoch_stamp", epoch_stamp[0], epoch_stamp[1]);
    same("epoch_time", epoch_time[0], epoch_time[1]);
    same("loop_overrun", loop_overrun[0], loop_overrun[1]);
    same("epoch_slot_valid", epoch_slot_valid[0], epoch_slot_valid[1]);
    same("epoch_slot", epoch_slot[0], epoch_slot[1]);
    same("epoch_index", epoch_index[0], epoch_index[1]);
    same("stage_write", stage_write[0], stage_write[1]);
    same("stage_applied", stage_applied[0], stage_applied[1]);
    same("stage_late", stage_late[0], stage_late[1]);
    same("context_reserved", context_reserved[0], context_reserved[1]);
    same("context_new_read", context_new_read[0], context_new_read[1]);
    same("context_merge_read", context_merge_read[0], context_merge_read[1]);
    same("context_merge_write", context_merge_write[0], context_merge_write[1]);
    same("context_merge_channel", context_merge_channel[0], context_merge_channel[1]);
    same("context_capture_carrier", context_capture_carrier[0], context_capture_carrier[1]);
    same("context_capture_engine", context_capture_engine[0], context_capture_engine[1]);
    same("sum_reserved", sum_reserved[0], sum_reserved[1]);
    same("sum_read", sum_read[0], sum_read[1]);
    same("sum_capture", sum_capture[0], sum_capture[1]);
    same("sum_write", sum_write[0], sum_write[1]);
    same("sum_engine", sum_engine[0], sum_engine[1]);
    same("code_reserved", code_reserved[0], code_reserved[1]);
    same("code_fetch", code_fetch[0], code_fetch[1]);
    same("code_select", code_select[0], code_select[1]);
    same("code_index", code_index[0], code_index[1]);
    same("code_length_m1", code_length_m1[0], code_length_m1[1]);
    same("load_valid", load_valid[0], load_valid[1]);
    same("engine_replay_valid", engine_replay_valid[0], engine_replay_valid[1]);
  endtask

  task automatic compare_registers;
    same("held", g_copy[0].u_scheduler.held, g_copy[1].u_scheduler.held);
    same("start_check", g_copy[0].u_scheduler.start_check, g_copy[1].u_scheduler.start_check);
    same("running", g_copy[0].u_scheduler.running, g_copy[1].u_scheduler.running);
    same("slot", g_copy[0].u_scheduler.slot, g_copy[1].u_scheduler.slot);
    same("tick", g_copy[0].u_scheduler.tick, g_copy[1].u_scheduler.tick);
    same("turnaround_open", g_copy[0].u_scheduler.turnaround_open, g_copy[1].u_scheduler.turnaround_open);
    same("running_delayed", g_copy[0].u_scheduler.running_delayed, g_copy[1].u_scheduler.running_delayed);
    same("epoch_done_delayed", g_copy[0].u_scheduler.epoch_done_delayed,
      g_copy[1].u_scheduler.epoch_done_delayed);
    same("chunk_index", g_copy[0].u_scheduler.chunk_index, g_copy[1].u_scheduler.chunk_index);
    same("restart_epoch", g_copy[0].u_scheduler.restart_epoch, g_copy[1].u_scheduler.restart_epoch);
    same("epoch_first", g_copy[0].u_scheduler.epoch_first, g_copy[1].u_scheduler.epoch_first);
    same("epoch_last", g_copy[0].u_scheduler.epoch_last, g_copy[1].u_scheduler.epoch_last);
    same("loop_pending", g_copy[0].u_scheduler.loop_pending, g_copy[1].u_scheduler.loop_pending);
    same("stage_match", g_copy[0].u_scheduler.stage_match, g_copy[1].u_scheduler.stage_match);
    same("stage_passed", g_copy[0].u_scheduler.stage_passed, g_copy[1].u_scheduler.stage_passed);
    same("lane_engine", g_copy[0].u_scheduler.lane_engine, g_copy[1].u_scheduler.lane_engine);
    same("lane_carrier_phase", g_copy[0].u_scheduler.lane_carrier_phase,
      g_copy[1].u_scheduler.lane_carrier_phase);
    same("lane_code_phase", g_copy[0].u_scheduler.lane_code_phase, g_copy[1].u_scheduler.lane_code_phase);
    same("lane_doppler", g_copy[0].u_scheduler.lane_doppler, g_copy[1].u_scheduler.lane_doppler);
    same("lane_enable", g_copy[0].u_scheduler.lane_enable, g_copy[1].u_scheduler.lane_enable);
    same("lane_select", g_copy[0].u_scheduler.lane_select, g_copy[1].u_scheduler.lane_select);
    same("lane_offset", g_copy[0].u_scheduler.lane_offset, g_copy[1].u_scheduler.lane_offset);
    same("lane_type", g_copy[0].u_scheduler.lane_type, g_copy[1].u_scheduler.lane_type);
    same("lane_length_m1", g_copy[0].u_scheduler.lane_length_m1, g_copy[1].u_scheduler.lane_length_m1);
    same("ratio_digits", g_copy[0].u_scheduler.ratio_digits, g_copy[1].u_scheduler.ratio_digits);
    same("digit_product", g_copy[0].u_scheduler.digit_product, g_copy[1].u_scheduler.digit_product);
    same("accumulating", g_copy[0].u_scheduler.accumulating, g_copy[1].u_scheduler.accumulating);
    same("accumulate_first", g_copy[0].u_scheduler.accumulate_first, g_copy[1].u_scheduler.accumulate_first);
    same("aiding", g_copy[0].u_scheduler.aiding, g_copy[1].u_scheduler.aiding);
    same("aiding_base", g_copy[0].u_scheduler.aiding_base, g_copy[1].u_scheduler.aiding_base);
    same("code_increment", g_copy[0].u_scheduler.code_increment, g_copy[1].u_scheduler.code_increment);
    same("dither", g_copy[0].u_scheduler.dither, g_copy[1].u_scheduler.dither);
    same("control_fields", g_copy[0].u_scheduler.control_fields, g_copy[1].u_scheduler.control_fields);
    same("beat_kind", g_copy[0].u_scheduler.beat_kind, g_copy[1].u_scheduler.beat_kind);
    same("filling", g_copy[0].u_chunk.filling, g_copy[1].u_chunk.filling);
    same("fill_buffer", g_copy[0].u_chunk.fill_buffer, g_copy[1].u_chunk.fill_buffer);
    same("fill_count", g_copy[0].u_chunk.fill_count, g_copy[1].u_chunk.fill_count);
    same("fill_tag", g_copy[0].u_chunk.fill_tag, g_copy[1].u_chunk.fill_tag);
    same("fill_time", g_copy[0].u_chunk.fill_time, g_copy[1].u_chunk.fill_time);
    same("first_write", g_copy[0].u_chunk.first_write, g_copy[1].u_chunk.first_write);
    same("write_now", g_copy[0].u_chunk.write_now, g_copy[1].u_chunk.write_now);
    same("write_address", g_copy[0].u_chunk.write_address, g_copy[1].u_chunk.write_address);
    same("last_word", g_copy[0].u_chunk.last_word, g_copy[1].u_chunk.last_word);
    same("read_delay", g_copy[0].u_replay.read_delay, g_copy[1].u_replay.read_delay);
    same("root_valid", g_copy[0].u_replay.root_valid, g_copy[1].u_replay.root_valid);
    same("branch_valid", g_copy[0].u_replay.branch_valid, g_copy[1].u_replay.branch_valid);
  endtask

  // pipeline registers, compared only where they are read
  task automatic compare_reads;
    for (int k = 0; k < TAPS; k++) begin
      if (sum_read[0][k] === 1'b1) begin
        reads++;
        same($sformatf("sum_read_address[%0d]", k), sum_read_address[0][k], sum_read_address[1][k]);
      end
      if (sum_write[0][k] === 1'b1) begin
        reads++;
        same($sformatf("sum_write_address[%0d]", k), sum_write_address[0][k], sum_write_address[1][k]);
      end
    end
    if (context_new_read[0] === 1'b1) begin
      reads++;
      same("context_new_channel", context_new_channel[0], context_new_channel[1]);
    end
    for (int e = 0; e < 8; e++) begin
      if (load_valid[0][e] === 1'b1) begin
        reads++;
        same($sformatf("load_address[%0d]", e), load_address[0][e], load_address[1][e]);
        same($sformatf("load_data[%0d]", e), load_data[0][e], load_data[1][e]);
      end
      if (engine_replay_valid[0][e] === 1'b1) begin
        reads++;
        same($sformatf("engine_replay_data[%0d]", e), engine_replay_data[0][e], engine_replay_data[1][e]);
      end
    end
    for (int m = 0; m < 4; m++) begin
      same($sformatf("chunk read_data[%0d]", m), chunk_read_data[m], macro_shadow[m]);
    end
  endtask

  // gate enables of the gated copy: cycles closed, and the open cycles that every read needs
  logic [GATES-1:0] enables;
  int closed [GATES];
  logic [1:0] turnaround_history = '0;
  logic [3:0] root_history = '0;
  logic branch_history = 1'b0;

  assign enables = {
    g_ram[3].u_chunk_ram.read_enable,
    g_ram[2].u_chunk_ram.read_enable,
    g_ram[1].u_chunk_ram.read_enable,
    g_ram[0].u_chunk_ram.read_enable,
    g_copy[0].u_replay.branch_enable,
    g_copy[0].u_replay.root_enable,
    g_copy[0].u_chunk.handover_enable,
    g_copy[0].u_chunk.word_enable,
    g_copy[0].u_scheduler.turnaround_enable,
    g_copy[0].u_scheduler.epoch_enable,
    g_copy[0].u_scheduler.sequence_enable
  };

  task automatic check_gates;
    logic turnaround_read;
    turnaround_read = (|sum_read[0]) | (|sum_write[0]) | context_new_read[0] | (|load_valid[0]);
    if (turnaround_read && turnaround_history !== 2'b11) begin
      mismatch("turnaround read after a closed cycle", turnaround_history, 2'b11);
    end
    if ((|engine_replay_valid[0]) && (root_history[3:1] !== 3'b111 || branch_history !== 1'b1)) begin
      mismatch("replay read after a closed cycle", {root_history, branch_history}, 5'b11111);
    end
    if (g_copy[0].u_scheduler.turnaround_open !==
        (g_copy[0].u_scheduler.running & (g_copy[0].u_scheduler.tick <= 10'd45))) begin
      mismatch("turnaround_open", g_copy[0].u_scheduler.turnaround_open, g_copy[0].u_scheduler.tick);
    end
    for (int g = 0; g < GATES; g++) begin
      if (enables[g] === 1'b0) begin
        closed[g]++;
      end
    end
    turnaround_history = {turnaround_history[0], g_copy[0].u_scheduler.turnaround_enable};
    root_history = {root_history[2:0], g_copy[0].u_replay.root_enable};
    branch_history = g_copy[0].u_replay.branch_enable;
  endtask

  // stimulus state
  int word_period = WORD_PERIOD;
  int word_wait = 0;
  int word_index = 0;
  int chunk_length = 512;
  int stop_cycles = 0;
  logic [47:0] next_tag = 48'd4096;
  int reset_cycles = 0;
  int change_cycles = 0;
  int request_cycles = 0;
  int done_wait = -1;
  int expected_slot = 0;
  int slot_errors = 0;
  int chunks_started = 0;
  int overruns = 0;
  int epochs_done = 0;
  int directed_reset = 0;
  int resets = 0;
  int slot_notices = 0;
  int changes = 0;

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  task automatic next_chunk;
    int choice;
    choice = $urandom_range(0, 99);
    word_index = 0;
    chunk_length = 512;
    word_period = WORD_PERIOD;
    if (choice < 8) begin
      word_period = FAST_WORD_PERIOD;
    end else if (choice < 16) begin
      chunk_length = $urandom_range(1, 511);
    end else if (choice < 26) begin
      stop_cycles = $urandom_range(5000, 30000);
    end
  endtask

  task automatic drive_words;
    word_valid = 1'b0;
    word_chunk_start = 1'b0;
    if (stop_cycles > 0) begin
      stop_cycles--;
    end else if (word_wait > 0) begin
      word_wait--;
    end else begin
      word_wait = word_period - 1;
      word_valid = 1'b1;
      word_data = $urandom;
      if (word_index == 0) begin
        word_chunk_start = 1'b1;
        word_chunk_tag = next_tag;
        next_tag = next_tag + 48'd1024;
      end
      word_index++;
      if (word_index == chunk_length) begin
        next_chunk();
      end
    end
  endtask

  task automatic drive_settings;
    int type_index;
    type_index = $urandom_range(0, 3);
    if ($urandom_range(0, 199) == 0) begin
      case ($urandom_range(0, 5))
        0: signal_offset[type_index] = $urandom;
        1: signal_code_inc[type_index] = $urandom;
        2: signal_length_m1[type_index] = 12'($urandom);
        3: signal_boc[type_index] = 1'($urandom);
        4: signal_ratio[type_index] = 24'($urandom);
        default: signal_spacing[type_index] = 4'($urandom);
      endcase
    end
    context_data[0] = random64();
    context_data[1] = random64();
    for (int k = 0; k < TAPS; k++) begin
      sum_data[k] = random64();
    end
    code_window = random64();
    time_now = time_now + 64'd1;
  endtask

  // mode change windows, staged writes and loop processor context requests
  task automatic drive_requests;
    new_epoch_after_change = 1'b0;
    if (change_cycles > 0) begin
      change_cycles--;
      if (change_cycles == 100) begin
        narrow = ~narrow;
      end
      if (change_cycles == 0) begin
        change_busy = 1'b0;
        new_epoch_after_change = 1'b1;
      end
    end else if ($urandom_range(0, 59999) == 0) begin
      changes++;
      change_busy = 1'b1;
      change_cycles = $urandom_range(200, 3000);
    end
    if (request_cycles > 0) begin
      request_cycles--;
      loop_context_request = request_cycles != 0;
    end else if ($urandom_range(0, 2999) == 0) begin
      request_cycles = $urandom_range(2, 9);
      loop_context_request = 1'b1;
    end
    if ($urandom_range(0, 19999) == 0) begin
      stage_armed = ~stage_armed;
      case ($urandom_range(0, 2))
        0: stage_target = next_tag - 48'd1024;
        1: stage_target = next_tag;
        default: stage_target = next_tag + 48'd1024;
      endcase
    end
  endtask

  // loop processor stand-in: the slots of an epoch's last chunk arrive in order, and the epoch's work ends
  // after a random delay, often in the spare slots after T16
  task automatic drive_loop;
    epoch_done = 1'b0;
    if (epoch_slot_valid[0] === 1'b1) begin
      slot_notices++;
      if (epoch_slot[0] !== 4'(expected_slot)) begin
        slot_errors++;
        mismatch("epoch_slot", epoch_slot[0], expected_slot);
      end
      expected_slot = (expected_slot + 1) % 16;
      if (epoch_slot[0] === 4'd15) begin
        done_wait = $urandom_range(20, 3000);
      end
    end
    if (done_wait == 0) begin
      epoch_done = 1'b1;
      epochs_done++;
    end
    if (done_wait >= 0) begin
      done_wait--;
    end
  endtask

  // core resets: at random, and once each in mid-turnaround, in mid-pass and with the scheduler idle
  task automatic drive_reset;
    logic start;
    start = 1'b0;
    if (reset_cycles > 0) begin
      reset_cycles--;
      if (reset_cycles == 0) begin
        reset_n = 1'b1;
      end
    end else begin
      if ($urandom_range(0, 79999) == 0) begin
        start = 1'b1;
      end
      if (directed_reset == 0 && cycle > 60000 && g_copy[0].u_scheduler.running === 1'b1
          && g_copy[0].u_scheduler.tick == 10'd20) begin
        start = 1'b1;
        directed_reset = 1;
      end
      if (directed_reset == 1 && cycle > 140000 && g_copy[0].u_scheduler.running === 1'b1
          && g_copy[0].u_scheduler.tick == 10'd300) begin
        start = 1'b1;
        directed_reset = 2;
      end
      if (directed_reset == 2 && cycle > 220000 && scheduler_busy[0] === 1'b0) begin
        start = 1'b1;
        directed_reset = 3;
      end
      if (start) begin
        resets++;
        reset_n = 1'b0;
        reset_cycles = $urandom_range(16, 20);
        done_wait = -1;
        expected_slot = 0;
        change_busy = 1'b0;
        change_cycles = 0;
      end
    end
  endtask

  initial begin
    for (int g = 0; g < GATES; g++) begin
      closed[g] = 0;
    end
    for (int t = 0; t < 4; t++) begin
      signal_offset[t] = $urandom;
      signal_code_inc[t] = $urandom;
      signal_length_m1[t] = 12'($urandom);
      signal_ratio[t] = 24'($urandom);
      signal_spacing[t] = 4'($urandom);
    end
    reset_cycles = 20;
    repeat (CYCLES) begin
      @(negedge clock);
      cycle++;
      if (checking) begin
        compare_outputs();
        compare_registers();
        compare_reads();
        check_gates();
      end
      if (reset_n === 1'b0 && cycle > 8) begin
        checking = 1'b1;
      end
      drive_reset();
      drive_words();
      drive_settings();
      drive_requests();
      drive_loop();
      if (chunk_valid[0] === 1'b1) begin
        chunks_started++;
      end
      if (chunk_overrun[0] === 1'b1) begin
        overruns++;
      end
    end

    $display("%0d cycles, %0d chunks handed over, %0d overruns, %0d slot notices, %0d epochs done",
      cycle, chunks_started, overruns, slot_notices, epochs_done);
    $display("%0d core resets (%0d directed), %0d mode changes", resets, directed_reset, changes);
    $display("%0d compares, %0d reads of pipeline registers", compares, reads);
    $display("closed cycles: sequence %0d, epoch %0d, turnaround %0d, word %0d, handover %0d, root %0d, branch %0d",
      closed[0], closed[1], closed[2], closed[3], closed[4], closed[5], closed[6]);
    $display("closed cycles of the chunk buffer read gates: %0d %0d %0d %0d", closed[7], closed[8], closed[9],
      closed[10]);
    for (int g = 0; g < GATES; g++) begin
      if (closed[g] == 0) begin
        $display("gate %0d never closed", g);
        errors++;
      end
    end
    if (directed_reset != 3 || chunks_started < 40 || overruns == 0 || epochs_done < 8 || changes == 0) begin
      $display("stimulus fell short");
      errors++;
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
