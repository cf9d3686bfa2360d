module capture (
  input  logic        test_mode,
  input  logic        adc_clock,
  input  logic [15:0] adc_data,
  input  logic        count_reset_n,
  input  logic        write_reset_n,
  input  logic        write_clear,
  input  logic        core_clk,
  input  logic        read_reset_n,
  input  logic        capture_enable,
  input  logic        capture_hold,
  input  logic        narrow_request,
  input  logic        gap_toggle,
  input  logic [28:0] gap_tens,
  output logic        write_valid,
  output logic [31:0] write_data,
  output logic        write_chunk_start,
  input  logic        write_ready,
  output logic [47:0] chunk_tag,
  output logic        adc_edge_toggle,
  output logic        marker_toggle,
  output logic        start_toggle,
  output logic        restart_toggle,
  output logic        capture_running,
  output logic        capture_held,
  output logic        converter_ready,
  output logic        fifo_overflow
);

  logic [2:0] core_seen;
  logic enable_seen;
  logic hold_seen;
  logic narrow_seen;
  logic gap_seen;
  logic gap_previous;
  logic gap_arrived;
  logic [15:0] sample;
  logic [9:0] position;
  logic [47:0] count;
  logic sample_writing;
  logic holding;
  logic writing;
  logic rebase_pending;
  logic restart_now;
  logic live;
  logic [47:0] count_now;
  logic [47:0] step;
  logic [9:0] position_next;
  logic [47:0] count_next;
  logic writing_next;
  logic marker_next;
  logic count_started;
  logic [47:0] last_count;
  logic [47:0] start_count;
  logic [47:0] start_count_now;
  logic [15:0] earlier;
  logic word_valid;
  logic blocked;
  logic overflow_now;
  logic kill;
  logic overflow_flag;
  logic acknowledge_seen;
  logic running;
  logic [3:0] status_seen;
  logic acknowledge;
  logic position_last;
  logic tag_enable;
  logic tag_clock;
  logic pack_enable;
  logic pack_clock;

  // requests from the core: levels of core registers, not cleared by a reset
  // of this side, so that they hold on its first edge out of reset
  sync_bits #(
    .WIDTH (3)
  ) u_core_sync (
    .clock   (adc_clock),
    .reset_n (1'b1),
    .d       ({narrow_request, capture_hold, capture_enable}),
    .q       (core_seen)
  );

  assign enable_seen = core_seen[0];
  assign hold_seen = core_seen[1];
  assign narrow_seen = core_seen[2];

  // gap from the rate monitor, held while its toggle crosses
  sync_bits u_gap_sync (
    .clock   (adc_clock),
    .reset_n (write_reset_n),
    .d       (gap_toggle),
    .q       (gap_seen)
  );

  assign gap_arrived = rebase_pending & (gap_seen ^ gap_previous);
  assign count_now = gap_arrived ? count + {19'd0, gap_tens} : count;
  assign start_count_now = gap_arrived ? start_count + {19'd0, gap_tens} : start_count;

  // the word on its way to the FIFO: a first chunk whose count is still unknown,
  // or a word that finds the FIFO full, discards its chunk
  assign blocked = word_valid & write_chunk_start & rebase_pending & ~gap_arrived;
  assign write_valid = word_valid & ~blocked;
  assign overflow_now = write_valid & ~write_ready;
  assign kill = blocked | overflow_now;

  // the sample taken at this edge
  assign restart_now = holding & ~hold_seen;
  assign live = ~hold_seen;
  assign step = narrow_seen ? 48'd3 : 48'd1;

  always_comb begin
    if (restart_now) begin
      position_next = '0;
      count_next = last_count;
    end else begin
      position_next = position + 10'd1;
      count_next = count_now + step;
    end
  end

  // during the converter reset the word being formed is the first of chunk 0
  always_comb begin
    if (!live | !enable_seen) begin
      writing_next = 1'b0;
    end else if (!count_reset_n | (position_next == 10'd0)) begin
      writing_next = 1'b1;
    end else begin
      // for the second sample of a chunk the killed word is the previous chunk's last
      writing_next = writing & ~(kill & (position_next != 10'd1));
    end
  end

  // the last sample before a hold or a chunk marks the gap's start. the first edge out of a converter reset
  // gives the start marker instead, for the count-0 sample two edges before it, so that a restart after the
  // reset counts from the reset whether capture was held, running or stopped
  assign marker_next = count_started & live & (~writing_next | (position_next == 10'd1023));

  // sample count and chunk position. the converter reset leaves this side two
  // edges after the pin, when the first two samples since the pin's release
  // are already in sample and earlier, so the reset gives them positions 0
  // and 1 and counts 0 and one step.
  always_ff @(posedge adc_clock) begin
    sample <= adc_data;
  end

  always_ff @(posedge adc_clock) begin
    if (!count_reset_n) begin
      position <= 10'd1;
      position_last <= 1'b0;
      count_started <= 1'b0;
      count <= step;
      last_count <= '0;
      marker_toggle <= 1'b0;
      start_toggle <= 1'b0;
      restart_toggle <= 1'b0;
    end else begin
      position <= position_next;
      position_last <= position_next == 10'd1023;
      count_started <= 1'b1;
      count <= count_next;
      if (!count_started) begin
        start_toggle <= ~start_toggle;
      end
      if (marker_next) begin
        last_count <= count_next;
        marker_toggle <= ~marker_toggle;
      end
      if (restart_now) begin
        restart_toggle <= ~restart_toggle;
      end
    end
  end

  // converter edges for the rate monitor, also while the converter is in reset, so that the new rate of a
  // mode change can be measured before the count starts. the FIFO clear that starts each converter reset
  // gives the toggle a known value.
  always_ff @(posedge adc_clock) begin
    if (!count_reset_n & write_clear) begin
      adc_edge_toggle <= 1'b0;
    end else begin
      adc_edge_toggle <= ~adc_edge_toggle;
    end
  end

  // start count and chunk tag change only where a chunk starts, at a restart
  // or when the gap arrives. position_last keeps the position compare out of
  // the enable.
  assign tag_enable = ~count_reset_n | ~write_reset_n | restart_now | position_last | gap_arrived
                    | (word_valid & write_chunk_start);

  clock_gate u_tag_gate (
    .clock       (adc_clock),
    .enable      (tag_enable),
    .test_enable (test_mode),
    .gated_clock (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    if (!write_reset_n) begin
      start_count <= '0;
    end else if (writing_next & (position_next == 10'd0)) begin
      start_count <= count_next;
    end else begin
      start_count <= start_count_now;
    end
  end

  // run state. chunk 0 is set to be written during the converter reset; a
  // write side held longer than the count, by a FIFO clear, waits for the next chunk
  always_ff @(posedge adc_clock) begin
    if (!write_reset_n) begin
      gap_previous <= 1'b0;
      holding <= 1'b0;
      writing <= writing_next & ~count_reset_n;
      sample_writing <= writing_next & ~count_reset_n;
      rebase_pending <= 1'b0;
      overflow_flag <= 1'b0;
    end else begin
      gap_previous <= gap_seen;
      holding <= hold_seen;
      writing <= writing_next;
      sample_writing <= writing_next;

      if (restart_now) begin
        rebase_pending <= 1'b1;
      end else if (gap_arrived) begin
        rebase_pending <= 1'b0;
      end

      // an overflow while the last one is still being answered is already reported
      if (acknowledge_seen) begin
        overflow_flag <= 1'b0;
      end else if (overflow_now) begin
        overflow_flag <= 1'b1;
      end
    end
  end

  // capture running, also while this side is in reset
  always_ff @(posedge adc_clock) begin
    running <= enable_seen & ~hold_seen;
  end

  // two samples to a word, the earlier in 15:0. outside a chunk being written
  // the pack registers hold, because no word is taken from them then.
  assign pack_enable = ~count_reset_n | ~write_reset_n | sample_writing;

  clock_gate u_pack_gate (
    .clock       (adc_clock),
    .enable      (pack_enable),
    .test_enable (test_mode),
    .gated_clock (pack_clock)
  );

  always_ff @(posedge pack_clock) begin
    if (!count_reset_n | !position[0]) begin
      earlier <= sample;
    end else begin
      write_data <= {sample, earlier};
      write_chunk_start <= (position == 10'd1);
    end
  end

  always_ff @(posedge adc_clock) begin
    if (!write_reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= position[0] & sample_writing & ~kill;
    end
  end

  // tag of the chunk whose first word enters the FIFO
  always_ff @(posedge tag_clock) begin
    if (!count_reset_n) begin
      chunk_tag <= '0;
    end else if (write_valid & write_ready & write_chunk_start) begin
      chunk_tag <= start_count_now;
    end
  end

  // status for the core; the overflow is a level answered from the core, so
  // that a reset of either side alone cannot make one
  sync_bits #(
    .WIDTH (4)
  ) u_status_sync (
    .clock   (core_clk),
    .reset_n (read_reset_n),
    .d       ({count_started, overflow_flag, holding, running}),
    .q       (status_seen)
  );

  assign capture_running = status_seen[0];
  assign capture_held = status_seen[1];
  assign converter_ready = status_seen[3];

  always_ff @(posedge core_clk) begin
    if (!read_reset_n) begin
      acknowledge <= 1'b0;
      fifo_overflow <= 1'b0;
    end else begin
      acknowledge <= status_seen[2];
      fifo_overflow <= status_seen[2] & ~acknowledge;
    end
  end

  sync_bits u_acknowledge_sync (
    .clock   (adc_clock),
    .reset_n (write_reset_n),
    .d       (acknowledge),
    .q       (acknowledge_seen)
  );

endmodule
