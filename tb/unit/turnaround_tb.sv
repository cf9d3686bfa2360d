`timescale 1ns / 1ps

module turnaround_tb;
  import mica_pkg::*;

  localparam int CHUNKS = 7;
  localparam int WORD_PERIOD = 20;
  localparam int FAST_WORD_PERIOD = 15;
  localparam int FAST_CHUNK = 4;
  localparam int STAGE_CHANNEL = 10;
  localparam int SWAPS = 4 * TAPS + 2;
  localparam int BEATS = 4 * TAPS + 7;
  localparam logic [15:0] SEED = 16'hACE1;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  int cycle = 0;
  int errors = 0;
  int checks = 0;

  // converter words
  logic word_valid = 1'b0;
  logic [31:0] word_data = '0;
  logic word_chunk_start = 1'b0;
  logic [47:0] word_chunk_tag = '0;
  logic [63:0] time_now = '0;

  // settings
  logic [15:0] epoch_chunks = 16'h0202;
  logic narrow = 1'b0;
  logic [3:0][31:0] signal_offset;
  logic [3:0][31:0] signal_code_inc;
  logic [3:0][11:0] signal_length_m1;
  logic [3:0] signal_boc;
  logic [3:0][23:0] signal_ratio;
  logic [3:0][3:0] signal_spacing;
  logic stage_armed = 1'b0;
  logic [47:0] stage_target = '0;
  logic [1:0][63:0] stage_words = '0;

  // wiring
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
  logic [3:0] chunk_enable;
  logic [3:0] chunk_write;
  logic [3:0][7:0] chunk_address;
  logic [31:0] chunk_write_data;
  logic [3:0][31:0] chunk_read_data;
  logic epoch_end;
  logic loop_idle;
  logic [31:0] epoch_count;
  logic [47:0] epoch_stamp;
  logic [63:0] epoch_time;
  logic loop_overrun;
  logic epoch_slot_valid;
  logic [3:0] epoch_slot;
  logic [3:0] epoch_index;
  logic stage_write;
  logic stage_applied;
  logic stage_late;
  logic context_reserved;
  logic context_new_read;
  logic [6:0] context_new_channel;
  logic context_merge_read;
  logic context_merge_write;
  logic [6:0] context_merge_channel;
  logic context_capture_carrier;
  logic [2:0] context_capture_engine;
  logic [1:0] context_enable;
  logic [1:0] context_write;
  logic [6:0] context_address;
  logic [1:0][63:0] context_write_data;
  logic [1:0][63:0] context_read_data;
  logic sum_reserved;
  logic [TAPS-1:0] turn_sum_read;
  logic [TAPS-1:0][7:0] turn_sum_read_address;
  logic [TAPS-1:0] turn_sum_capture;
  logic [TAPS-1:0] turn_sum_write;
  logic [TAPS-1:0][7:0] turn_sum_write_address;
  logic [TAPS-1:0][2:0] turn_sum_engine;
  logic [TAPS-1:0] sum_enable;
  logic [TAPS-1:0] sum_write;
  logic [TAPS-1:0][7:0] sum_address;
  logic [TAPS-1:0][63:0] sum_write_data;
  logic [TAPS-1:0][63:0] sum_read_data;
  logic code_reserved;
  logic code_fetch;
  logic [5:0] code_select;
  logic [11:0] code_index;
  logic [11:0] code_length_m1;
  logic [63:0] code_window;
  logic [2:0] code_enable;
  logic [2:0] code_write;
  logic [7:0] code_address;
  logic [255:0] code_write_data;
  logic [2:0][255:0] code_read_data;
  logic [7:0] load_valid;
  logic [7:0][5:0] load_address;
  logic [7:0][31:0] load_data;
  logic [7:0] engine_replay_valid;
  logic [7:0][31:0] engine_replay_data;
  logic [7:0][31:0] engine_store_data;
  logic [7:0] engine_store_valid;
  logic [7:0][5:0] engine_store_address;

  // loop processor and ring stand-ins, reads only
  logic loop_sum_request = 1'b0;
  logic [2:0] loop_sum_tap = '0;
  logic [6:0] loop_sum_channel = '0;
  logic loop_sum_antenna = 1'b0;
  logic loop_sum_grant;
  logic loop_sum_read_valid;
  logic [63:0] loop_sum_read_data;
  logic loop_context_request = 1'b0;
  logic [6:0] loop_context_channel = '0;
  logic loop_context_grant;
  logic loop_context_read_valid;
  logic [127:0] loop_context_read_data;
  logic ring_sum_request = 1'b0;
  logic [2:0] ring_sum_tap = '0;
  logic [6:0] ring_sum_channel = '0;
  logic ring_sum_antenna = 1'b0;
  logic ring_sum_grant;
  logic ring_sum_read_valid;
  logic [63:0] ring_sum_read_data;
  logic ring_context_request = 1'b0;
  logic ring_context_word = 1'b0;
  logic [6:0] ring_context_channel = '0;
  logic ring_context_grant;
  logic ring_context_read_valid;
  logic [63:0] ring_context_read_data;
  logic ring_code_grant;
  logic ring_code_read_valid;
  logic [63:0] ring_code_read_data;

  // reference state
  logic [1:0][63:0] context_shadow [128];
  logic [31:0] sum_shadow [128][4 * TAPS];
  logic [255:0] code_shadow [3][256];
  logic [31:0] chunk_words [$][512];
  logic [47:0] accepted_tags [$];
  logic [15:0] dither_model = SEED;

  pass_scheduler u_scheduler (
    .clock                   (clock),
    .reset_n                 (reset_n),
    .test_mode               (1'b0),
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
    .narrow                  (narrow),
    .change_busy             (1'b0),
    .new_epoch_after_change  (1'b0),
    .epoch_end               (epoch_end),
    .loop_idle               (loop_idle),
    .epoch_count             (epoch_count),
    .epoch_stamp             (epoch_stamp),
    .epoch_time              (epoch_time),
    .loop_overrun            (loop_overrun),
    .epoch_slot_valid        (epoch_slot_valid),
    .epoch_slot              (epoch_slot),
    .epoch_index             (epoch_index),
    .epoch_done              (epoch_end),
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

  chunk_control u_chunk (
    .clock            (clock),
    .reset_n          (reset_n),
    .test_mode        (1'b0),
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

  for (genvar m = 0; m < 4; m++) begin : g_chunk
    chunk_ram u_chunk_ram (
      .clock      (clock),
      .reset_n    (reset_n),
      .test_mode  (1'b0),
      .enable     (chunk_enable[m]),
      .write      (chunk_write[m]),
      .address    (chunk_address[m]),
      .write_data (chunk_write_data),
      .read_data  (chunk_read_data[m])
    );
  end

  replay_tree u_replay (
    .clock               (clock),
    .reset_n             (reset_n),
    .test_mode           (1'b0),
    .replay_read         (replay_read),
    .replay_ram          (replay_ram),
    .chunk_data          (chunk_read_data),
    .engine_replay_valid (engine_replay_valid),
    .engine_replay_data  (engine_replay_data)
  );

  context_unit u_context (
    .clock           (clock),
    .reset_n         (reset_n),
    .test_mode       (1'b0),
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
    .stage_channel   (7'(STAGE_CHANNEL)),
    .stage_words     (stage_words),
    .loop_request    (loop_context_request),
    .loop_write      (1'b0),
    .loop_channel    (loop_context_channel),
    .loop_write_data ('0),
    .loop_grant      (loop_context_grant),
    .loop_read_valid (loop_context_read_valid),
    .loop_read_data  (loop_context_read_data),
    .ring_request    (ring_context_request),
    .ring_write      (1'b0),
    .ring_word       (ring_context_word),
    .ring_channel    (ring_context_channel),
    .ring_write_data ('0),
    .ring_grant      (ring_context_grant),
    .ring_read_valid (ring_context_read_valid),
    .ring_read_data  (ring_context_read_data)
  );

  for (genvar w = 0; w < 2; w++) begin : g_context
    context_ram u_context_ram (
      .clock      (clock),
      .reset_n    (reset_n),
      .test_mode  (1'b0),
      .enable     (context_enable[w]),
      .write      (context_write[w]),
      .address    (context_address),
      .write_data (context_write_data[w]),
      .read_data  (context_read_data[w])
    );
  end

  sum_unit u_sums (
    .clock              (clock),
    .reset_n            (reset_n),
    .test_mode          (1'b0),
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
      .clock      (clock),
      .reset_n    (reset_n),
      .test_mode  (1'b0),
      .enable     (sum_enable[k]),
      .write      (sum_write[k]),
      .address    (sum_address[k]),
      .write_data (sum_write_data[k]),
      .read_data  (sum_read_data[k])
    );
  end

  code_unit u_code (
    .clock           (clock),
    .reset_n         (reset_n),
    .test_mode       (1'b0),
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
    .ring_request    (1'b0),
    .ring_write      (1'b0),
    .ring_memory     (2'd0),
    .ring_word       (8'd0),
    .ring_quarter    (2'd0),
    .ring_write_data ('0),
    .ring_grant      (ring_code_grant),
    .ring_read_valid (ring_code_read_valid),
    .ring_read_data  (ring_code_read_data)
  );

  for (genvar m = 0; m < 3; m++) begin : g_code
    code_ram u_code_ram (
      .clock      (clock),
      .reset_n    (reset_n),
      .test_mode  (1'b0),
      .enable     (code_enable[m]),
      .write      (code_write[m]),
      .address    (code_address),
      .write_data (code_write_data),
      .read_data  (code_read_data[m])
    );

    always @(posedge clock) begin
      if (cycle == 2) begin
        for (int a = 0; a < 256; a++) begin
          u_code_ram.u_macro.mem[a] = code_shadow[m][a];
        end
      end
    end
  end

  always #0.5 clock = ~clock;

  always @(posedge clock) begin
    cycle <= cycle + 1;
    time_now <= time_now + 64'd7;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // reference words of a turnaround
  function automatic logic [63:0] window_of(input int channel);
    logic [5:0] select;
    int index;
    int length;
    int start;
    int memory;
    int chip;
    logic [63:0] chips;
    select = context_shadow[channel][1][37:32];
    index = int'(context_shadow[channel][1][31:20]);
    length = int'(signal_length_m1[select[5:4]]) + 1;
    memory = int'(select[5:4]);
    start = index - 4;
    if (start < 0) begin
      start = start + length;
    end
    for (int j = 0; j < 64; j++) begin
      chip = (start + j) % length;
      chips[j] = code_shadow[memory][16 * int'(select[3:0]) + chip / 256][chip % 256];
    end
    return chips;
  endfunction

  function automatic logic [31:0] carrier_increment_of(input int channel);
    logic [1:0] t;
    logic [29:0] doppler;
    t = context_shadow[channel][1][37:36];
    doppler = context_shadow[channel][0][61:32];
    return signal_offset[t] + 32'($signed(doppler) >>> 10);
  endfunction

  function automatic logic [31:0] code_increment_of(input int channel, input logic [15:0] dither);
    logic [1:0] t;
    longint doppler;
    longint total;
    t = context_shadow[channel][1][37:36];
    doppler = longint'($signed(context_shadow[channel][0][61:32]));
    total = doppler * longint'({40'd0, signal_ratio[t]}) + (longint'(dither) <<< 26);
    return signal_code_inc[t] + 32'(total >>> 42);
  endfunction

  function automatic logic [31:0] control_of(input int channel);
    logic [1:0] t;
    t = context_shadow[channel][1][37:36];
    return {4'd0, context_shadow[channel][0][62], signal_spacing[t], signal_length_m1[t], context_shadow[channel][1][61:54], signal_boc[t], 1'b0, narrow};
  endfunction

  // turnaround bookkeeping shared by the engine models
  int turnaround_slot = -1;
  int chunk_number = -1;
  bit chunk_first = 1'b0;
  logic [15:0] turnaround_dither [8];
  int turnaround_count [8];

  // per engine: model of the swap beats, and the rules at the engine pins
  for (genvar e = 0; e < 8; e++) begin : g_engine
    logic [31:0] swap_value [64];
    logic pending_valid = 1'b0;
    logic [5:0] pending_address;
    logic [31:0] pending_data;
    logic [31:0] store_out;
    int last_replay = -1000;
    int first_replay = -1000;
    int replay_count = 0;
    int control_cycle = -1;
    int first_beat = -1;
    int beats = 0;
    int slot = -1;
    bit seen [64];
    bit in_pass = 1'b0;
    bit turnaround_done = 1'b0;

    assign engine_store_data[e] = store_out;

    always @(posedge clock) begin
      logic [5:0] address;
      logic [31:0] data;
      int channel;
      int old_channel;
      logic [31:0] expected;

      // store beats at the pins two cycles after the swap
      engine_store_valid[e] <= pending_valid;
      engine_store_address[e] <= pending_address;
      store_out <= pending_data;
      pending_valid <= 1'b0;

      if (engine_replay_valid[e]) begin
        if (!in_pass) begin
          // turnaround before this pass is complete
          checks++;
          if (!turnaround_done) begin
            fail($sformatf("engine %0d: pass started without a complete turnaround", e));
          end else if (cycle < control_cycle + 2) begin
            fail($sformatf("engine %0d: pass %0d cycles after the control word", e, cycle - control_cycle));
          end
          turnaround_done = 1'b0;
          if ((slot > 0) && (cycle - last_replay != 65)) begin
            fail($sformatf("engine %0d: turnaround of %0d cycles", e, cycle - last_replay - 1));
          end
          if ((first_beat >= 0) && (cycle - first_beat > 64 - 8)) begin
            fail($sformatf("engine %0d: beats spread over %0d cycles", e, cycle - first_beat));
          end
          in_pass = 1'b1;
          first_replay = cycle;
          replay_count = 0;
        end
        if (engine_replay_data[e] !== chunk_words[0][replay_count]) begin
          fail($sformatf("engine %0d: replay word %0d is %08h, expected %08h", e, replay_count, engine_replay_data[e], chunk_words[0][replay_count]));
        end
        if (engine_replay_data[e] !== engine_replay_data[0]) begin
          fail($sformatf("engine %0d: replay data differs from engine 0", e));
        end
        replay_count++;
        last_replay = cycle;
        for (int a = 0; a < 4 * TAPS; a++) begin
          swap_value[a] = swap_value[a] + (engine_replay_data[e] ^ 32'(a * 32'h0101_0101 + e));
        end
        swap_value[32] = swap_value[32] + 32'd3;
        swap_value[34] = swap_value[34] + 32'd5;
      end else if (in_pass) begin
        in_pass = 1'b0;
        checks++;
        if (replay_count != 512) begin
          fail($sformatf("engine %0d: pass of %0d words", e, replay_count));
        end
      end

      if (load_valid[e]) begin
        address = load_address[e];
        data = load_data[e];
        if (beats == 0) begin
          first_beat = cycle;
          control_cycle = -1;
          foreach (seen[i]) begin
            seen[i] = 1'b0;
          end
          slot = turnaround_slot;
        end
        beats++;
        if (engine_replay_valid[e]) begin
          fail($sformatf("engine %0d: load beat during a pass", e));
        end
        if (seen[address]) begin
          fail($sformatf("engine %0d: address %0d loaded twice", e, address));
        end
        seen[address] = 1'b1;
        if (control_cycle >= 0) begin
          fail($sformatf("engine %0d: beat to %0d after the control word", e, address));
        end
        if (!((address < 4 * TAPS) || ((address >= 32) && (address <= 38)))) begin
          fail($sformatf("engine %0d: beat to address %0d", e, address));
        end
        if (((address < 4 * TAPS) || (address == 32) || (address == 34)) && (last_replay > 0) && (cycle - last_replay < 8)) begin
          fail($sformatf("engine %0d: swap %0d cycles after the last replay word", e, cycle - last_replay));
        end
        if ((address == 38) && (!seen[32] || !seen[34])) begin
          fail($sformatf("engine %0d: control word before the phase swaps", e));
        end

        // expected value of the beat
        channel = 8 * slot + e;
        old_channel = 8 * (slot - 1) + e;
        expected = 'x;
        if (slot == 16) begin
          expected = (address == 38) ? {31'd0, narrow} : 32'd0;
        end else if (address < 4 * TAPS) begin
          expected = chunk_first ? 32'd0 : sum_shadow[channel][address];
        end else begin
          case (address)
            6'd32: expected = context_shadow[channel][0][31:0];
            6'd33: expected = carrier_increment_of(channel);
            6'd34: expected = context_shadow[channel][1][31:0];
            6'd35: expected = code_increment_of(channel, turnaround_dither[e]);
            6'd36: expected = window_of(channel)[31:0];
            6'd37: expected = window_of(channel)[63:32];
            default: expected = control_of(channel);
          endcase
        end
        checks++;
        if (data !== expected) begin
          fail($sformatf("engine %0d slot %0d channel %0d: load %0d is %08h, expected %08h", e, slot, channel, address, data, expected));
        end

        // swap: the old value returns two cycles later
        if ((address < 4 * TAPS) || (address == 32) || (address == 34)) begin
          pending_valid <= 1'b1;
          pending_address <= address;
          pending_data <= swap_value[address];
          if (slot > 0) begin
            if (address < 4 * TAPS) begin
              sum_shadow[old_channel][address] = swap_value[address];
            end else begin
              context_shadow[old_channel][address == 34][31:0] = swap_value[address];
            end
          end
          swap_value[address] = data;
        end
        if (address == 38) begin
          control_cycle = cycle;
          checks++;
          if (beats != BEATS) begin
            fail($sformatf("engine %0d: control word is beat %0d of %0d", e, beats, BEATS));
          end
          turnaround_count[e]++;
          turnaround_done = 1'b1;
          beats = 0;
        end
      end
    end
  end

  // turnaround and chunk sequence as the scheduler runs it
  always @(posedge clock) begin
    if (u_scheduler.running && (u_scheduler.tick == 10'd0)) begin
      turnaround_slot = int'(u_scheduler.slot);
      if (turnaround_slot == 0) begin
        chunk_number++;
        chunk_first = u_scheduler.epoch_first;
        if (chunk_number > 0) begin
          chunk_words.pop_front();
        end
      end
      if (turnaround_slot < 16) begin
        for (int e = 0; e < 8; e++) begin
          turnaround_dither[e] = dither_model;
          dither_model = {dither_model[14:0], dither_model[15] ^ dither_model[13] ^ dither_model[12] ^ dither_model[10]};
        end
      end
    end
  end

  // staged write and its result
  always @(posedge clock) begin
    if (stage_applied) begin
      context_shadow[STAGE_CHANNEL] = stage_words;
    end
  end

  // SRAM ports: the loop processor and the ring never meet the turnaround
  logic context_reserved_seen = 1'b0;
  logic sum_reserved_seen = 1'b0;
  always @(posedge clock) begin
    context_reserved_seen <= context_reserved;
    sum_reserved_seen <= sum_reserved;
    if ((loop_context_grant || ring_context_grant) && context_reserved_seen) begin
      fail("context grant inside the reserved window");
    end
    if ((loop_sum_grant || ring_sum_grant) && sum_reserved_seen) begin
      fail("sum grant inside the reserved window");
    end
    if (|(turn_sum_read & turn_sum_write)) begin
      fail("sum read and write strobes together");
    end
    if ((context_new_read + context_merge_read + context_merge_write + stage_write) > 1) begin
      fail("context strobes together");
    end
  end

  // random reads by the loop processor and ring stand-ins, checked against
  // the reference state, which is settled outside the reserved windows
  task automatic loop_reads();
    logic [63:0] expected;
    logic [127:0] expected_context;
    int channel;
    int tap;
    int antenna;
    forever begin
      repeat ($urandom_range(200, 20)) @(negedge clock);
      tap = $urandom_range(TAPS - 1);
      channel = $urandom_range(127);
      antenna = $urandom_range(1);
      loop_sum_request = 1'b1;
      loop_sum_tap = 3'(tap);
      loop_sum_channel = 7'(channel);
      loop_sum_antenna = 1'(antenna);
      do @(negedge clock); while (!loop_sum_grant);
      loop_sum_request = 1'b0;
      expected = {sum_shadow[channel][4 * tap + 2 * antenna + 1], sum_shadow[channel][4 * tap + 2 * antenna]};
      @(negedge clock);
      @(negedge clock);
      checks++;
      if (!loop_sum_read_valid) begin
        fail("loop processor sum read valid missing");
      end else if (!$isunknown(expected) && (loop_sum_read_data !== expected)) begin
        fail($sformatf("loop processor sum read channel %0d tap %0d: %016h, expected %016h", channel, tap, loop_sum_read_data, expected));
      end
      loop_context_request = 1'b1;
      loop_context_channel = 7'(channel);
      do @(negedge clock); while (!loop_context_grant);
      loop_context_request = 1'b0;
      expected_context = {context_shadow[channel][1], context_shadow[channel][0]};
      @(negedge clock);
      @(negedge clock);
      checks++;
      if (!loop_context_read_valid || (loop_context_read_data !== expected_context)) begin
        fail($sformatf("loop processor context read channel %0d", channel));
      end
    end
  endtask

  task automatic ring_reads();
    logic [63:0] expected;
    int channel;
    int word;
    forever begin
      repeat ($urandom_range(300, 30)) @(negedge clock);
      channel = $urandom_range(127);
      word = $urandom_range(1);
      ring_context_request = 1'b1;
      ring_context_word = 1'(word);
      ring_context_channel = 7'(channel);
      do @(negedge clock); while (!ring_context_grant);
      ring_context_request = 1'b0;
      expected = context_shadow[channel][word];
      @(negedge clock);
      @(negedge clock);
      checks++;
      if (!ring_context_read_valid || (ring_context_read_data !== expected)) begin
        fail($sformatf("ring context read channel %0d word %0d", channel, word));
      end
      ring_sum_request = 1'b1;
      ring_sum_tap = 3'(TAPS - 1);
      ring_sum_channel = 7'(channel);
      ring_sum_antenna = 1'b1;
      do @(negedge clock); while (!ring_sum_grant);
      ring_sum_request = 1'b0;
      expected = {sum_shadow[channel][4 * TAPS - 1], sum_shadow[channel][4 * TAPS - 2]};
      @(negedge clock);
      @(negedge clock);
      checks++;
      if (!ring_sum_read_valid || (!$isunknown(expected) && (ring_sum_read_data !== expected))) begin
        fail($sformatf("ring sum read channel %0d", channel));
      end
    end
  endtask

  // converter words, one chunk after another
  logic [31:0] words [512];

  always @(posedge clock) begin
    if (chunk_valid) begin
      chunk_words.push_back(words);
      accepted_tags.push_back(chunk_tag);
    end
  end

  task automatic feed_chunks();
    int period;
    for (int c = 0; c < CHUNKS; c++) begin
      period = (c == FAST_CHUNK) ? FAST_WORD_PERIOD : WORD_PERIOD;
      for (int w = 0; w < 512; w++) begin
        words[w] = $urandom;
      end
      for (int w = 0; w < 512; w++) begin
        @(negedge clock);
        word_valid = 1'b1;
        word_data = words[w];
        word_chunk_start = w == 0;
        word_chunk_tag = 48'(1024 * c + 77);
        @(negedge clock);
        word_valid = 1'b0;
        repeat (period - 2) @(negedge clock);
      end
    end
    repeat (10) @(negedge clock);
  endtask

  int overruns = 0;
  int slot_notices = 0;
  int applied = 0;
  int late = 0;
  always @(posedge clock) begin
    if (chunk_overrun) begin
      overruns++;
    end
    if (epoch_slot_valid) begin
      slot_notices++;
    end
    if (stage_applied) begin
      applied++;
    end
    if (stage_late) begin
      late++;
    end
  end

  initial begin
    // signal table: lengths 1023, 2046, 4092 and a short 530
    signal_length_m1 = {12'd529, 12'd4091, 12'd2045, 12'd1022};
    for (int t = 0; t < 4; t++) begin
      signal_offset[t] = $urandom;
      signal_code_inc[t] = $urandom;
      signal_ratio[t] = 24'($urandom);
      signal_spacing[t] = 4'($urandom);
      signal_boc[t] = 1'($urandom);
    end
    for (int m = 0; m < 3; m++) begin
      for (int a = 0; a < 256; a++) begin
        for (int i = 0; i < 8; i++) begin
          code_shadow[m][a][32 * i +: 32] = $urandom;
        end
      end
    end
    for (int c = 0; c < 128; c++) begin
      logic [5:0] select;
      int length;
      select = {2'($urandom_range(2)), 4'($urandom)};
      length = int'(signal_length_m1[select[5:4]]) + 1;
      context_shadow[c][0] = {2'($urandom), 30'($urandom), 32'($urandom)};
      context_shadow[c][1] = {26'($urandom), select, 12'($urandom_range(length - 1)), 20'($urandom)};
      if (c % 9 == 0) begin
        context_shadow[c][1][31:20] = 12'((c % 5 < 3) ? (c % 5) : (length - 1 - c % 4));
      end
      g_context[0].u_context_ram.u_macro.mem[c] = context_shadow[c][0];
      g_context[1].u_context_ram.u_macro.mem[c] = context_shadow[c][1];
    end

    repeat (4) @(negedge clock);
    reset_n = 1'b1;

    // a staged write for the third chunk, and one that is already late
    stage_words[0] = {2'b01, 30'h1234_567, 32'hdead_beef};
    stage_words[1] = {26'h5a5a5a5, 6'd17, 12'd1000, 20'h12345};
    stage_target = 48'(1024 * 2 + 77);
    stage_armed = 1'b1;

    fork
      feed_chunks();
      loop_reads();
      ring_reads();
      begin
        wait (applied == 1);
        @(negedge clock);
        stage_armed = 1'b0;
        @(negedge clock);
        stage_target = 48'(1024 * 1 + 77);
        stage_armed = 1'b1;
        wait (late == 1);
        @(negedge clock);
        stage_armed = 1'b0;
      end
    join_any
    wait (turnaround_count[0] == 17 * (CHUNKS - 1));
    wait (u_scheduler.loop_idle && !u_scheduler.held);
    repeat (100) @(negedge clock);

    // every swapped field is back in memory, and nothing else moved
    for (int c = 0; c < 128; c++) begin
      for (int w = 0; w < 2; w++) begin
        checks++;
        if ((w == 0 ? g_context[0].u_context_ram.u_macro.mem[c] : g_context[1].u_context_ram.u_macro.mem[c]) !== context_shadow[c][w]) begin
          fail($sformatf("context channel %0d word %0d differs from the reference", c, w));
        end
      end
    end

    checks += 3;
    if (overruns != 1) begin
      fail($sformatf("%0d chunk overruns, expected 1", overruns));
    end
    if (applied != 1 || late != 1) begin
      fail($sformatf("staged write applied %0d, late %0d", applied, late));
    end
    for (int e = 0; e < 8; e++) begin
      checks++;
      if (turnaround_count[e] != 17 * (CHUNKS - 1)) begin
        fail($sformatf("engine %0d: %0d turnarounds, expected %0d", e, turnaround_count[e], 17 * (CHUNKS - 1)));
      end
    end
    if (slot_notices != 16 * ((CHUNKS - 1) / 2)) begin
      fail($sformatf("%0d slot notices", slot_notices));
    end

    $display("turnaround: %0d chunks, %0d checks, TAPS %0d", chunk_number + 1, checks, TAPS);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $error("turnaround test failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
