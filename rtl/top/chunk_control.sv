module chunk_control (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               test_mode,

  // converter words, one at a time and never held back
  input  logic               word_valid,
  input  logic [31:0]        word_data,
  input  logic               word_chunk_start,
  input  logic [47:0]        word_chunk_tag,
  input  logic [63:0]        time_now,

  // hand-over to the pass scheduler
  input  logic               scheduler_busy,
  output logic               chunk_valid,
  output logic               chunk_buffer,
  output logic [47:0]        chunk_tag,
  output logic [63:0]        chunk_time,
  output logic               chunk_overrun,

  // replay reads from the pass scheduler
  input  logic               replay_read,
  input  logic               replay_buffer,
  input  logic [8:0]         replay_address,

  // chunk buffers, two memories per buffer, words 0 to 255 in the first
  output logic [3:0]         ram_enable,
  output logic [3:0]         ram_write,
  output logic [3:0][7:0]    ram_address,
  output logic [31:0]        ram_write_data
);

  logic filling;
  logic fill_buffer;
  logic [8:0] fill_count;
  logic [47:0] fill_tag;
  logic [63:0] fill_time;
  logic first_write;
  logic write_now;
  logic [8:0] write_address;
  logic last_word;
  logic word_enable;
  logic handover_enable;
  logic word_clock;
  logic handover_clock;

  // clock gates
  assign word_enable = ~reset_n | word_valid | write_now;
  assign handover_enable = ~reset_n | word_chunk_start | first_write | last_word | chunk_valid | chunk_overrun;

  clock_gate u_word_gate (
    .clock       (clock),
    .enable      (word_enable),
    .test_enable (test_mode),
    .gated_clock (word_clock)
  );

  clock_gate u_handover_gate (
    .clock       (clock),
    .enable      (handover_enable),
    .test_enable (test_mode),
    .gated_clock (handover_clock)
  );

  // a chunk-start word restarts the chunk wherever the count stands, which
  // discards a chunk cut short by a converter reset or a FIFO overflow.
  always_ff @(posedge word_clock) begin
    if (!reset_n) begin
      filling <= 1'b0;
      fill_count <= 9'd0;
    end else if (word_valid & word_chunk_start) begin
      filling <= 1'b1;
      fill_count <= 9'd1;
    end else if (word_valid & filling) begin
      fill_count <= fill_count + 9'd1;
      if (fill_count == 9'd511) begin
        filling <= 1'b0;
      end
    end
  end

  always_ff @(posedge handover_clock) begin
    if (word_valid & word_chunk_start) begin
      fill_tag <= word_chunk_tag;
    end
  end

  // write stage
  always_ff @(posedge word_clock) begin
    if (!reset_n) begin
      write_now <= 1'b0;
      first_write <= 1'b0;
      last_word <= 1'b0;
    end else begin
      write_now <= word_valid & (word_chunk_start | filling);
      first_write <= word_valid & word_chunk_start;
      last_word <= word_valid & ~word_chunk_start & filling & (fill_count == 9'd511);
    end
  end

  always_ff @(posedge word_clock) begin
    if (word_valid) begin
      write_address <= word_chunk_start ? 9'd0 : fill_count;
      ram_write_data <= word_data;
    end
  end

  // timescale of the first word, taken in its write cycle
  always_ff @(posedge handover_clock) begin
    if (first_write) begin
      fill_time <= time_now;
    end
  end

  // hand-over, or a drop while the scheduler still works on the last chunk
  always_ff @(posedge handover_clock) begin
    if (!reset_n) begin
      fill_buffer <= 1'b0;
      chunk_valid <= 1'b0;
      chunk_overrun <= 1'b0;
    end else begin
      chunk_valid <= last_word & ~scheduler_busy;
      chunk_overrun <= last_word & scheduler_busy;
      if (last_word & ~scheduler_busy) begin
        fill_buffer <= ~fill_buffer;
      end
    end
  end

  // the handed-over chunk's buffer, tag and time hold until the next one
  always_ff @(posedge handover_clock) begin
    if (last_word & ~scheduler_busy) begin
      chunk_buffer <= fill_buffer;
      chunk_tag <= fill_tag;
      chunk_time <= fill_time;
    end
  end

  // memory pins: the replay reads one buffer while the other fills
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (replay_read & (replay_buffer == m[1]) & (replay_address[8] == m[0])) begin
        ram_enable[m] = 1'b1;
        ram_write[m] = 1'b0;
        ram_address[m] = replay_address[7:0];
      end else begin
        ram_enable[m] = write_now & (fill_buffer == m[1]) & (write_address[8] == m[0]);
        ram_write[m] = 1'b1;
        ram_address[m] = write_address[7:0];
      end
    end
  end

endmodule
