module pass_scheduler
  import mica_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   test_mode,

  // chunks
  input  logic                   chunk_valid,
  input  logic                   chunk_buffer,
  input  logic [47:0]            chunk_tag,
  input  logic [63:0]            chunk_time,
  output logic                   busy,
  output logic                   replay_read,
  output logic                   replay_buffer,
  output logic [8:0]             replay_address,
  output logic [1:0]             replay_ram,

  // epochs and mode changes
  input  logic [15:0]            epoch_chunks,
  input  logic                   narrow,
  input  logic                   change_busy,
  input  logic                   new_epoch_after_change,
  output logic                   epoch_end,
  output logic                   loop_idle,
  output logic [31:0]            epoch_count,
  output logic [47:0]            epoch_stamp,
  output logic [63:0]            epoch_time,
  output logic                   loop_overrun,

  // loop processor
  output logic                   epoch_slot_valid,
  output logic [3:0]             epoch_slot,
  output logic [3:0]             epoch_index,
  input  logic                   epoch_done,
  input  logic                   loop_context_request,

  // staged context write
  input  logic                   stage_armed,
  input  logic [47:0]            stage_target,
  output logic                   stage_write,
  output logic                   stage_applied,
  output logic                   stage_late,

  // signal table
  input  logic [3:0][31:0]       signal_offset,
  input  logic [3:0][31:0]       signal_code_inc,
  input  logic [3:0][11:0]       signal_length_m1,
  input  logic [3:0]             signal_boc,
  input  logic [3:0][23:0]       signal_ratio,
  input  logic [3:0][3:0]        signal_spacing,

  // context unit
  output logic                   context_reserved,
  output logic                   context_new_read,
  output logic [6:0]             context_new_channel,
  output logic                   context_merge_read,
  output logic                   context_merge_write,
  output logic [6:0]             context_merge_channel,
  output logic                   context_capture_carrier,
  output logic [2:0]             context_capture_engine,
  input  logic [1:0][63:0]       context_data,

  // sum unit
  output logic                   sum_reserved,
  output logic [TAPS-1:0]        sum_read,
  output logic [TAPS-1:0][7:0]   sum_read_address,
  output logic [TAPS-1:0]        sum_capture,
  output logic [TAPS-1:0]        sum_write,
  output logic [TAPS-1:0][7:0]   sum_write_address,
  output logic [TAPS-1:0][2:0]   sum_engine,
  input  logic [TAPS-1:0][63:0]  sum_data,

  // code unit
  output logic                   code_reserved,
  output logic                   code_fetch,
  output logic [5:0]             code_select,
  output logic [11:0]            code_index,
  output logic [11:0]            code_length_m1,
  input  logic [63:0]            code_window,

  // load beats, one bus per engine
  output logic [7:0]             load_valid,
  output logic [7:0][5:0]        load_address,
  output logic [7:0][31:0]       load_data
);

  // turnaround timetable, in cycles of the turnaround counter. Each start is
  // the cycle in which the first event of a run is decoded. SRAM accesses
  // reach the macro and load beats reach the engine pins two cycles later;
  // store beats are taken at the engine pins. Sum beats run in nine blocks of
  // four cycles from pin cycle 8. In block b engine e serves tap
  // (b - 2 - e) mod 9, and blocks e and e + 1 carry its words 32 to 37, so
  // each sum memory serves one engine per block, with reads on odd and
  // writes on even pin cycles.
  localparam logic [9:0] SUM_READ_START = 10'd3;
  localparam logic [9:0] SUM_BEAT_START = 10'd6;
  localparam logic [9:0] SUM_CAPTURE_START = 10'd9;
  localparam logic [9:0] SUM_WRITE_START = 10'd10;
  localparam logic [9:0] SUM_SPAN = 10'd36;
  localparam logic [9:0] LANE_READ_START = 10'd1;
  localparam logic [9:0] LANE_TAKE_START = 10'd5;
  localparam logic [9:0] LANE_MULTIPLY_START = 10'd6;
  localparam logic [9:0] LANE_ACCUMULATE_START = 10'd6;
  localparam logic [9:0] AIDING_DONE_START = 10'd11;
  localparam logic [9:0] LANE_BEAT_START = 10'd6;
  localparam logic [9:0] MERGE_READ_START = 10'd7;
  localparam logic [9:0] CAPTURE_CARRIER_START = 10'd9;
  localparam logic [9:0] MERGE_WRITE_START = 10'd10;
  localparam logic [9:0] LANE_SPAN = 10'd32;
  localparam logic [9:0] CONTROL_BEAT = 10'd42;
  localparam logic [9:0] CONTEXT_RESERVED_FIRST = 10'd1;
  localparam logic [9:0] CONTEXT_RESERVED_LAST = 10'd38;
  localparam logic [9:0] SUM_RESERVED_FIRST = 10'd3;
  localparam logic [9:0] SUM_RESERVED_LAST = 10'd44;
  localparam logic [9:0] CODE_RESERVED_FIRST = 10'd6;
  localparam logic [9:0] CODE_RESERVED_LAST = 10'd36;
  localparam logic [9:0] SLOT_NOTICE = 10'd48;
  localparam logic [9:0] TURNAROUND_LAST = 10'd63;
  localparam logic [9:0] REPLAY_FIRST = 10'd59;
  localparam logic [9:0] REPLAY_LAST = 10'd570;
  localparam logic [9:0] SLOT_LAST = 10'd575;
  localparam logic [4:0] FINAL_SLOT = 5'd16;
  localparam logic [9:0] TURNAROUND_OPEN_LAST = SUM_RESERVED_LAST + 10'd1;

  typedef enum logic [1:0] {
    BEAT_NONE,
    BEAT_SUM,
    BEAT_LANE,
    BEAT_CONTROL
  } beat_kind_t;

  // clock gates
  logic sequence_enable;
  logic epoch_enable;
  logic turnaround_enable;
  logic sequence_clock;
  logic epoch_clock;
  logic turnaround_clock;
  logic turnaround_open;
  logic running_delayed;
  logic epoch_done_delayed;

  // chunk sequence
  logic held;
  logic starting;
  logic start_check;
  logic running;
  logic [4:0] slot;
  logic [9:0] tick;
  logic turnaround_end;
  logic [7:0] chunk_index;
  logic [7:0] chunks_per_epoch;
  logic epoch_first;
  logic epoch_last;
  logic restart_epoch;
  logic loop_pending;
  logic stage_match;
  logic stage_passed;
  logic [8:0] replay_word;

  // slot qualifiers
  logic loading;
  logic storing;
  logic zero_sums;
  logic [3:0] new_slot;
  logic [3:0] old_slot;

  // timetable decode
  logic [9:0] sum_read_offset;
  logic [9:0] sum_beat_offset;
  logic [9:0] sum_capture_offset;
  logic [9:0] sum_write_offset;
  logic [9:0] lane_read_offset;
  logic [9:0] lane_take_offset;
  logic [9:0] lane_multiply_offset;
  logic [9:0] lane_accumulate_offset;
  logic [9:0] merge_read_offset;
  logic [9:0] capture_carrier_offset;
  logic [9:0] merge_write_offset;
  logic [1:0][9:0] lane_beat_offset;
  logic sum_read_now;
  logic sum_beat_now;
  logic sum_capture_now;
  logic sum_write_now;
  logic lane_read_now;
  logic lane_take_now;
  logic lane_multiply_now;
  logic lane_accumulate_now;
  logic lane_hold_now;
  logic aiding_done_now;
  logic [9:0] aiding_done_offset;
  logic merge_read_now;
  logic capture_carrier_now;
  logic merge_write_now;
  logic control_now;

  // lane, one engine every four cycles
  logic [2:0] lane_engine;
  logic [31:0] lane_carrier_phase;
  logic [31:0] lane_code_phase;
  logic [29:0] lane_doppler;
  logic lane_enable;
  logic [5:0] lane_select;
  logic [7:0] lane_offset;
  logic [1:0] lane_type;
  logic [11:0] lane_length_m1;
  logic [31:0] carrier_offset;
  logic [31:0] carrier_doppler;
  logic [31:0] carrier_increment;
  logic [23:0] ratio_digits;
  logic [35:0] digit_product;
  logic accumulating;
  logic accumulate_first;
  logic [54:0] aiding_addend;
  logic [54:0] aiding;
  logic [31:0] aiding_base;
  logic [31:0] code_increment;
  logic [15:0] dither;
  logic dither_feedback;
  logic [7:0][25:0] control_fields;
  logic [1:0][2:0] lane_word;
  logic [1:0][31:0] lane_bus;

  // beats
  beat_kind_t [7:0] beat_kind;
  logic [7:0][2:0] beat_tap;
  logic [7:0][5:0] beat_address;
  logic [TAPS-1:0] beat_quadrature;
  logic [TAPS-1:0] beat_zero;
  logic beat_loading;
  logic [TAPS-1:0][31:0] sum_beat;

  // rotation of engines over the sum memories
  logic [TAPS-1:0][3:0] read_engine;
  logic [TAPS-1:0][3:0] capture_engine;
  logic [TAPS-1:0][3:0] write_engine;
  logic [7:0][3:0] engine_tap;
  logic [7:0] lane_turn;

  function automatic logic [3:0] rotation(input logic [3:0] block, input logic [2:0] index);
    logic [4:0] value;
    value = 5'(block) + 5'd7 - 5'(index);
    rotation = (value >= 5'd9) ? 4'(value - 5'd9) : value[3:0];
  endfunction

  // lane words in order of their beats: 32, 34, 33, -, -, 35, 36, 37
  function automatic logic lane_word_valid(input logic [2:0] step);
    lane_word_valid = (step != 3'd3) & (step != 3'd4);
  endfunction

  function automatic logic [5:0] lane_word_address(input logic [2:0] step);
    case (step)
      3'd0: lane_word_address = ADDRESS_CARRIER_PHASE;
      3'd1: lane_word_address = ADDRESS_CODE_PHASE;
      3'd2: lane_word_address = ADDRESS_CARRIER_INCREMENT;
      3'd5: lane_word_address = ADDRESS_CODE_INCREMENT;
      3'd6: lane_word_address = ADDRESS_WINDOW_LOW;
      default: lane_word_address = ADDRESS_WINDOW_HIGH;
    endcase
  endfunction

  // clock gates
  assign sequence_enable = ~reset_n | chunk_valid | held | running | running_delayed | epoch_done | new_epoch_after_change;
  assign epoch_enable = ~reset_n | held | epoch_done | epoch_done_delayed;
  assign turnaround_enable = ~reset_n | turnaround_open;

  clock_gate u_sequence_gate (
    .clock       (clock),
    .enable      (sequence_enable),
    .test_enable (test_mode),
    .gated_clock (sequence_clock)
  );

  clock_gate u_epoch_gate (
    .clock       (clock),
    .enable      (epoch_enable),
    .test_enable (test_mode),
    .gated_clock (epoch_clock)
  );

  clock_gate u_turnaround_gate (
    .clock       (clock),
    .enable      (turnaround_enable),
    .test_enable (test_mode),
    .gated_clock (turnaround_clock)
  );

  // the turnaround gate's enable is decided a cycle ahead, to keep the tick
  // compare out of the enable path
  always_ff @(posedge sequence_clock) begin
    if (!reset_n) begin
      turnaround_open <= 1'b0;
      running_delayed <= 1'b0;
    end else begin
      turnaround_open <= start_check | (running & ((tick == SLOT_LAST) | (tick < TURNAROUND_OPEN_LAST)));
      running_delayed <= running;
    end
  end

  always_ff @(posedge epoch_clock) begin
    if (!reset_n) begin
      epoch_done_delayed <= 1'b0;
    end else begin
      epoch_done_delayed <= epoch_done;
    end
  end

  // chunk hand-over and start
  assign busy = held | running;
  assign loop_idle = ~running & ~loop_pending;
  assign chunks_per_epoch = narrow ? epoch_chunks[15:8] : epoch_chunks[7:0];

  // the staged write waits for a gap in the loop processor's context
  // requests, so that it never falls between the loop processor's read-back
  // and its write of the same channel.
  assign starting = held & ~running & ~start_check & ~change_busy & ~loop_context_request;

  always_ff @(posedge sequence_clock) begin
    if (!reset_n) begin
      held <= 1'b0;
      start_check <= 1'b0;
      running <= 1'b0;
      slot <= 5'd0;
      tick <= 10'd0;
    end else begin
      if (chunk_valid) begin
        held <= 1'b1;
      end
      start_check <= starting;
      if (start_check) begin
        held <= 1'b0;
        running <= 1'b1;
        slot <= 5'd0;
        tick <= 10'd0;
      end else if (running) begin
        if (turnaround_end & (slot == FINAL_SLOT)) begin
          running <= 1'b0;
        end
        if (tick == SLOT_LAST) begin
          tick <= 10'd0;
          slot <= slot + 5'd1;
        end else begin
          tick <= tick + 10'd1;
        end
      end
    end
  end

  assign turnaround_end = running & (tick == TURNAROUND_LAST);

  always_ff @(posedge epoch_clock) begin
    if (starting) begin
      stage_match <= stage_armed & (chunk_tag == stage_target);
      stage_passed <= stage_armed & (chunk_tag > stage_target);
    end
  end

  always_ff @(posedge sequence_clock) begin
    if (!reset_n) begin
      stage_write <= 1'b0;
      stage_applied <= 1'b0;
      stage_late <= 1'b0;
    end else begin
      stage_write <= start_check & stage_match;
      stage_applied <= start_check & stage_match;
      stage_late <= start_check & stage_passed;
    end
  end

  // epochs
  always_ff @(posedge sequence_clock) begin
    if (!reset_n) begin
      chunk_index <= 8'd0;
      restart_epoch <= 1'b0;
      epoch_first <= 1'b0;
      epoch_last <= 1'b0;
      epoch_end <= 1'b0;
      loop_overrun <= 1'b0;
    end else begin
      epoch_end <= 1'b0;
      loop_overrun <= 1'b0;
      if (new_epoch_after_change) begin
        restart_epoch <= 1'b1;
      end
      if (start_check) begin
        restart_epoch <= 1'b0;
        epoch_first <= restart_epoch | (chunk_index == 8'd0);
        epoch_last <= 9'(restart_epoch ? 8'd0 : chunk_index) + 9'd1 >= 9'(chunks_per_epoch);
        loop_overrun <= loop_pending;
        if (restart_epoch | (chunk_index == 8'd0)) begin
          chunk_index <= 8'd0;
        end
      end
      if (turnaround_end & (slot == FINAL_SLOT)) begin
        epoch_end <= epoch_last;
        chunk_index <= epoch_last ? 8'd0 : chunk_index + 8'd1;
      end
    end
  end

  always_ff @(posedge epoch_clock) begin
    if (!reset_n) begin
      epoch_stamp <= 48'd0;
      epoch_time <= 64'd0;
    end else if (start_check & (restart_epoch | (chunk_index == 8'd0))) begin
      epoch_stamp <= chunk_tag;
      epoch_time <= chunk_time;
    end
  end

  // loop processor slots, each after the turnaround that stores it
  always_ff @(posedge sequence_clock) begin
    if (!reset_n) begin
      epoch_slot_valid <= 1'b0;
      loop_pending <= 1'b0;
    end else begin
      epoch_slot_valid <= running & epoch_last & storing & (tick == SLOT_NOTICE);
      if (running & epoch_last & storing & (tick == SLOT_NOTICE)) begin
        loop_pending <= 1'b1;
      end else if (epoch_done) begin
        loop_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge epoch_clock) begin
    if (!reset_n) begin
      epoch_count <= 32'd0;
    end else if (epoch_done) begin
      epoch_count <= epoch_count + 32'd1;
    end
  end

  always_ff @(posedge sequence_clock) begin
    epoch_slot <= old_slot;
  end

  always_ff @(posedge epoch_clock) begin
    epoch_index <= epoch_count[3:0];
  end

  // slot qualifiers
  assign loading = slot != FINAL_SLOT;
  assign storing = slot != 5'd0;
  assign zero_sums = epoch_first | ~loading;
  assign new_slot = slot[3:0];
  assign old_slot = 4'(slot - 5'd1);

  // replay reads, reaching the engine pins four cycles later
  assign replay_word = 9'(tick - REPLAY_FIRST);

  always_ff @(posedge sequence_clock) begin
    if (!reset_n) begin
      replay_read <= 1'b0;
    end else begin
      replay_read <= running & loading & (tick >= REPLAY_FIRST) & (tick <= REPLAY_LAST);
    end
  end

  always_ff @(posedge sequence_clock) begin
    replay_address <= replay_word;
    replay_buffer <= chunk_buffer;
    replay_ram <= {chunk_buffer, replay_word[8]};
  end

  // timetable decode
  assign sum_read_offset = tick - SUM_READ_START;
  assign sum_beat_offset = tick - SUM_BEAT_START;
  assign sum_capture_offset = tick - SUM_CAPTURE_START;
  assign sum_write_offset = tick - SUM_WRITE_START;
  assign lane_read_offset = tick - LANE_READ_START;
  assign lane_take_offset = tick - LANE_TAKE_START;
  assign lane_multiply_offset = tick - LANE_MULTIPLY_START;
  assign lane_accumulate_offset = tick - LANE_ACCUMULATE_START;
  assign aiding_done_offset = tick - AIDING_DONE_START;
  assign merge_read_offset = tick - MERGE_READ_START;
  assign capture_carrier_offset = tick - CAPTURE_CARRIER_START;
  assign merge_write_offset = tick - MERGE_WRITE_START;

  assign sum_read_now = running & loading & ~epoch_first & (sum_read_offset < SUM_SPAN) & ~sum_read_offset[0];
  assign sum_beat_now = running & (sum_beat_offset < SUM_SPAN);
  assign sum_capture_now = running & storing & (sum_capture_offset < SUM_SPAN) & ~sum_capture_offset[0];
  assign sum_write_now = running & storing & (sum_write_offset < SUM_SPAN) & ~sum_write_offset[0];
  assign lane_read_now = running & loading & (lane_read_offset < LANE_SPAN) & (lane_read_offset[1:0] == 2'd0);
  assign lane_take_now = running & (lane_take_offset < LANE_SPAN) & (lane_take_offset[1:0] == 2'd0);
  assign lane_multiply_now = running & loading & (lane_multiply_offset < LANE_SPAN);
  assign lane_accumulate_now = running & loading & (lane_accumulate_offset < LANE_SPAN);
  assign lane_hold_now = running & (lane_multiply_offset < LANE_SPAN) & (lane_multiply_offset[1:0] == 2'd0);
  assign aiding_done_now = running & loading & (aiding_done_offset < LANE_SPAN) & (aiding_done_offset[1:0] == 2'd0);
  assign merge_read_now = running & storing & (merge_read_offset < LANE_SPAN) & (merge_read_offset[1:0] == 2'd0);
  assign capture_carrier_now = running & storing & (capture_carrier_offset < LANE_SPAN) & (capture_carrier_offset[1:0] == 2'd0);
  assign merge_write_now = running & storing & (merge_write_offset < LANE_SPAN) & (merge_write_offset[1:0] == 2'd0);
  assign control_now = running & (tick == CONTROL_BEAT);

  // reserved windows keep the loop processor and the ring off each memory
  always_ff @(posedge turnaround_clock) begin
    if (!reset_n) begin
      context_reserved <= 1'b0;
      sum_reserved <= 1'b0;
      code_reserved <= 1'b0;
    end else begin
      context_reserved <= running & (tick >= CONTEXT_RESERVED_FIRST) & (tick <= CONTEXT_RESERVED_LAST);
      sum_reserved <= running & (tick >= SUM_RESERVED_FIRST) & (tick <= SUM_RESERVED_LAST);
      code_reserved <= running & (tick >= CODE_RESERVED_FIRST) & (tick <= CODE_RESERVED_LAST);
    end
  end

  // sum memory strobes
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      read_engine[k] = rotation(sum_read_offset[5:2], 3'(k));
      capture_engine[k] = rotation(sum_capture_offset[5:2], 3'(k));
      write_engine[k] = rotation(sum_write_offset[5:2], 3'(k));
    end
  end

  always_ff @(posedge turnaround_clock) begin
    if (!reset_n) begin
      sum_read <= '0;
      sum_capture <= '0;
      sum_write <= '0;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        sum_read[k] <= sum_read_now & (read_engine[k] <= 4'd7);
        sum_capture[k] <= sum_capture_now & (capture_engine[k] <= 4'd7);
        sum_write[k] <= sum_write_now & (write_engine[k] <= 4'd7);
      end
    end
  end

  always_ff @(posedge turnaround_clock) begin
    for (int k = 0; k < TAPS; k++) begin
      sum_read_address[k] <= {new_slot, read_engine[k][2:0], sum_read_offset[1]};
      sum_write_address[k] <= {old_slot, write_engine[k][2:0], sum_write_offset[1]};
      if (sum_capture_now) begin
        sum_engine[k] <= capture_engine[k][2:0];
      end
    end
  end

  // context strobes
  always_ff @(posedge turnaround_clock) begin
    if (!reset_n) begin
      context_new_read <= 1'b0;
      context_merge_read <= 1'b0;
      context_merge_write <= 1'b0;
      context_capture_carrier <= 1'b0;
      code_fetch <= 1'b0;
    end else begin
      context_new_read <= lane_read_now;
      context_merge_read <= merge_read_now;
      context_merge_write <= merge_write_now;
      context_capture_carrier <= capture_carrier_now;
      code_fetch <= lane_take_now & loading;
    end
  end

  always_ff @(posedge turnaround_clock) begin
    context_new_channel <= {new_slot, lane_read_offset[4:2]};
    if (merge_read_now) begin
      context_merge_channel <= {old_slot, merge_read_offset[4:2]};
    end else if (merge_write_now) begin
      context_merge_channel <= {old_slot, merge_write_offset[4:2]};
    end
    if (capture_carrier_now) begin
      context_capture_engine <= capture_carrier_offset[4:2];
    end
  end

  // lane: the context words of the engine's next channel
  always_ff @(posedge turnaround_clock) begin
    if (lane_take_now) begin
      lane_engine <= lane_take_offset[4:2];
    end
    if (lane_take_now & loading) begin
      lane_carrier_phase <= context_data[0][31:0];
      lane_doppler <= context_data[0][61:32];
      lane_enable <= context_data[0][62];
      lane_code_phase <= context_data[1][31:0];
      lane_select <= context_data[1][37:32];
      lane_offset <= context_data[1][61:54];
      lane_type <= context_data[1][37:36];
      lane_length_m1 <= signal_length_m1[context_data[1][37:36]];
    end
  end

  assign code_select = lane_select;
  assign code_index = lane_code_phase[31:20];
  assign code_length_m1 = lane_length_m1;

  // carrier increment, offset plus Doppler in NCO units, in two stages
  always_ff @(posedge turnaround_clock) begin
    carrier_offset <= signal_offset[lane_type];
    carrier_doppler <= 32'($signed(lane_doppler[29:10]));
    carrier_increment <= carrier_offset + carrier_doppler;
  end

  // code increment with carrier aiding: Doppler times ratio, rounded with
  // dither. One 6-bit digit of the ratio, most significant first, is
  // multiplied in each of the lane's four cycles and added one cycle later.
  always_ff @(posedge turnaround_clock) begin
    if (lane_take_now & loading) begin
      ratio_digits <= signal_ratio[context_data[1][37:36]];
    end else if (lane_multiply_now) begin
      ratio_digits <= {ratio_digits[17:0], 6'd0};
    end
  end

  always_ff @(posedge turnaround_clock) begin
    if (lane_multiply_now) begin
      digit_product <= 36'($signed(lane_doppler) * $signed({1'b0, ratio_digits[23:18]}));
    end
  end

  always_ff @(posedge turnaround_clock) begin
    if (!reset_n) begin
      accumulating <= 1'b0;
      accumulate_first <= 1'b0;
    end else begin
      accumulating <= lane_accumulate_now;
      accumulate_first <= lane_accumulate_now & (lane_accumulate_offset[1:0] == 2'd0);
    end
  end

  assign aiding_addend = accumulate_first ? (55'(dither) << 8) : (aiding << 6);

  always_ff @(posedge turnaround_clock) begin
    if (accumulating) begin
      aiding <= aiding_addend + 55'($signed(digit_product));
    end
    if (accumulate_first) begin
      aiding_base <= signal_code_inc[lane_type];
    end
  end

  always_ff @(posedge turnaround_clock) begin
    if (aiding_done_now) begin
      code_increment <= aiding_base + 32'($signed(aiding[54:42]));
    end
  end

  // dither register, advanced once for each channel loaded
  assign dither_feedback = dither[15] ^ dither[13] ^ dither[12] ^ dither[10];

  always_ff @(posedge turnaround_clock) begin
    if (!reset_n) begin
      dither <= DITHER_SEED;
    end else if (accumulate_first) begin
      dither <= {dither[14:0], dither_feedback};
    end
  end

  // control word fields, held for every engine until the control beat
  always_ff @(posedge turnaround_clock) begin
    if (lane_hold_now) begin
      if (loading) begin
        control_fields[lane_engine] <= {lane_enable, signal_spacing[lane_type], lane_length_m1, lane_offset, signal_boc[lane_type]};
      end else begin
        control_fields[lane_engine] <= '0;
      end
    end
  end

  // lane buses, even and odd engines
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      lane_beat_offset[p] = tick - LANE_BEAT_START - 10'(4 * p);
    end
  end

  always_ff @(posedge turnaround_clock) begin
    for (int p = 0; p < 2; p++) begin
      lane_word[p] <= lane_beat_offset[p][2:0];
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      case (lane_word[p])
        3'd0: lane_bus[p] = lane_carrier_phase;
        3'd1: lane_bus[p] = lane_code_phase;
        3'd2: lane_bus[p] = carrier_increment;
        3'd5: lane_bus[p] = code_increment;
        3'd6: lane_bus[p] = code_window[31:0];
        default: lane_bus[p] = code_window[63:32];
      endcase
    end
  end

  // beat selects
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      engine_tap[e] = rotation(sum_beat_offset[5:2], 3'(e));
      lane_turn[e] = (lane_beat_offset[e % 2] < LANE_SPAN) & (lane_beat_offset[e % 2][4:3] == 2'(e / 2));
    end
  end

  always_ff @(posedge turnaround_clock) begin
    if (!reset_n) begin
      beat_kind <= {8{BEAT_NONE}};
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (control_now) begin
          beat_kind[e] <= BEAT_CONTROL;
        end else if (running & lane_turn[e] & lane_word_valid(lane_beat_offset[e % 2][2:0])) begin
          beat_kind[e] <= BEAT_LANE;
        end else if (sum_beat_now & (engine_tap[e] < 4'(TAPS))) begin
          beat_kind[e] <= BEAT_SUM;
        end else begin
          beat_kind[e] <= BEAT_NONE;
        end
      end
    end
  end

  // the half and zero selects are kept once a sum memory, so that each drives only its own tap's 32 bits
  always_ff @(posedge turnaround_clock) begin
    beat_zero <= {TAPS{zero_sums}};
    beat_loading <= loading;
    beat_quadrature <= {TAPS{sum_beat_offset[0]}};
    for (int e = 0; e < 8; e++) begin
      beat_tap[e] <= engine_tap[e][2:0];
      if (control_now) begin
        beat_address[e] <= ADDRESS_CONTROL;
      end else if (lane_turn[e]) begin
        beat_address[e] <= lane_word_address(lane_beat_offset[e % 2][2:0]);
      end else begin
        beat_address[e] <= {1'b0, engine_tap[e][2:0], sum_beat_offset[1:0]};
      end
    end
  end

  // every sum memory is at the same beat of its block, I or Q
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      if (beat_zero[k]) begin
        sum_beat[k] = '0;
      end else if (beat_quadrature[k]) begin
        sum_beat[k] = sum_data[k][63:32];
      end else begin
        sum_beat[k] = sum_data[k][31:0];
      end
    end
  end

  // beat registers, which drive the engine pins. The last turnaround of a
  // chunk loads zeros and a control word with the channel disabled.
  always_ff @(posedge turnaround_clock) begin
    if (!reset_n) begin
      load_valid <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        load_valid[e] <= beat_kind[e] != BEAT_NONE;
      end
    end
  end

  always_ff @(posedge turnaround_clock) begin
    for (int e = 0; e < 8; e++) begin
      load_address[e] <= beat_address[e];
      case (beat_kind[e])
        BEAT_SUM: begin
          load_data[e] <= sum_beat[beat_tap[e]];
        end
        BEAT_LANE: begin
          load_data[e] <= beat_loading ? lane_bus[e % 2] : 32'd0;
        end
        default: begin
          load_data[e] <= {4'd0, control_fields[e], 1'b0, narrow};
        end
      endcase
    end
  end

endmodule
