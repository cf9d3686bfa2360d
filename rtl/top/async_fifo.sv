module async_fifo (
  input  logic        test_mode,
  input  logic        write_clock,
  input  logic        adc_reset_n,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        write_chunk_start,
  output logic        write_ready,
  input  logic [47:0] chunk_tag,
  output logic        count_reset_n,
  output logic        write_reset_n,
  output logic        write_clear,
  input  logic        read_clock,
  input  logic        core_reset_n,
  output logic        read_reset_n,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_chunk_start,
  output logic [47:0] word_chunk_tag
);

  logic [32:0] memory [8];
  logic clear;
  logic clear_seen;
  logic adc_request;
  logic adc_request_seen;
  logic acknowledge_seen;
  logic clear_answered;
  logic write_held;
  logic read_held;
  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] write_pointer_next;
  logic [3:0] read_gray_seen;
  logic full;
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] read_pointer_next;
  logic [3:0] write_gray_seen;
  logic [32:0] read_word;
  logic memory_enable;
  logic memory_clock;
  logic word_enable;
  logic word_clock;

  // clearing is led from the core side, so that neither pointer jumps while the
  // other side reads it: the core holds its side and asks for a clear, the
  // converter side holds, zeroes its pointer and answers, and then the core
  // zeroes its own. the sides leave in the opposite order. a converter reset is
  // kept as a request until a clear has answered it, so no pulse is missed.
  sync_bits u_clear_sync (
    .clock   (write_clock),
    .reset_n (1'b1),
    .d       (clear),
    .q       (clear_seen)
  );

  sync_bits u_request_sync (
    .clock   (read_clock),
    .reset_n (1'b1),
    .d       (adc_request),
    .q       (adc_request_seen)
  );

  sync_bits u_acknowledge_sync (
    .clock   (read_clock),
    .reset_n (1'b1),
    .d       (clear_seen),
    .q       (acknowledge_seen)
  );

  // converter side. the clear is asked for and answered while the converter
  // reset is still asserted, so that after a reset longer than the round trip
  // the write side is free together with the sample count, and the first
  // chunk after the reset can be written.
  always_ff @(posedge write_clock) begin
    if (!adc_reset_n) begin
      clear_answered <= clear_answered | clear_seen;
      adc_request <= ~clear_answered & ~clear_seen;
    end else begin
      clear_answered <= 1'b0;
      if (clear_seen) begin
        adc_request <= 1'b0;
      end
    end
  end

  assign write_held = ~adc_reset_n | adc_request | clear_seen;
  assign write_reset_n = ~write_held;
  assign count_reset_n = adc_reset_n;
  assign write_clear = clear_seen;

  sync_bits #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clock   (write_clock),
    .reset_n (~clear_seen),
    .d       (read_gray),
    .q       (read_gray_seen)
  );

  assign full = (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});
  assign write_ready = ~full & ~write_held;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clock) begin
    if (clear_seen) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_valid & write_ready) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // the words, clocked only for a write
  assign memory_enable = ~adc_reset_n | (write_valid & write_ready);

  clock_gate u_memory_gate (
    .clock       (write_clock),
    .enable      (memory_enable),
    .test_enable (test_mode),
    .gated_clock (memory_clock)
  );

  always_ff @(posedge memory_clock) begin
    if (write_valid & write_ready) begin
      memory[write_pointer[2:0]] <= {write_chunk_start, write_data};
    end
  end

  // core side
  always_ff @(posedge read_clock) begin
    if (~core_reset_n | adc_request_seen) begin
      clear <= 1'b1;
    end else if (acknowledge_seen) begin
      clear <= 1'b0;
    end
  end

  assign read_held = ~core_reset_n | clear | acknowledge_seen;
  assign read_reset_n = ~read_held;

  sync_bits #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clock   (read_clock),
    .reset_n (read_reset_n),
    .d       (write_gray),
    .q       (write_gray_seen)
  );

  assign read_pointer_next = read_pointer + 4'd1;
  assign read_word = memory[read_pointer[2:0]];

  always_ff @(posedge read_clock) begin
    if (acknowledge_seen) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (~read_held & (read_gray != write_gray_seen)) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_held) begin
      word_valid <= 1'b0;
      word_chunk_start <= 1'b0;
    end else begin
      word_valid <= read_gray != write_gray_seen;
      word_chunk_start <= (read_gray != write_gray_seen) & read_word[32];
    end
  end

  // the word and tag taken from the FIFO, clocked while it holds a word
  assign word_enable = ~core_reset_n | (~read_held & (read_gray != write_gray_seen));

  clock_gate u_word_gate (
    .clock       (read_clock),
    .enable      (word_enable),
    .test_enable (test_mode),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (~read_held & (read_gray != write_gray_seen)) begin
      word_data <= read_word[31:0];
    end
  end

  // tag of the chunk, held by capture from before its first word was written
  always_ff @(posedge word_clock) begin
    if (!core_reset_n) begin
      word_chunk_tag <= '0;
    end else if (~read_held & (read_gray != write_gray_seen) & read_word[32]) begin
      word_chunk_tag <= chunk_tag;
    end
  end

endmodule
