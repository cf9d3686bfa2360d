module context_unit (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               test_mode,

  // context memories, word 0 and word 1
  output logic [1:0]         ram_enable,
  output logic [1:0]         ram_write,
  output logic [6:0]         ram_address,
  output logic [1:0][63:0]   ram_write_data,
  input  logic [1:0][63:0]   ram_read_data,

  // turnaround
  input  logic               reserved,
  input  logic               new_read,
  input  logic [6:0]         new_channel,
  input  logic               merge_read,
  input  logic               merge_write,
  input  logic [6:0]         merge_channel,
  input  logic               capture_carrier,
  input  logic [2:0]         capture_engine,
  input  logic [7:0][31:0]   store_data,
  input  logic               stage_write,
  input  logic [6:0]         stage_channel,
  input  logic [1:0][63:0]   stage_words,

  // loop processor
  input  logic               loop_request,
  input  logic               loop_write,
  input  logic [6:0]         loop_channel,
  input  logic [127:0]       loop_write_data,
  output logic               loop_grant,
  output logic               loop_read_valid,
  output logic [127:0]       loop_read_data,

  // ring
  input  logic               ring_request,
  input  logic               ring_write,
  input  logic               ring_word,
  input  logic [6:0]         ring_channel,
  input  logic [63:0]        ring_write_data,
  output logic               ring_grant,
  output logic               ring_read_valid,
  output logic [63:0]        ring_read_data
);

  logic turnaround;
  logic loop_take;
  logic ring_take;
  logic [31:0] engine_data;
  logic [31:0] carrier_phase;
  logic [2:0] loop_read_delay;
  logic [2:0] ring_read_delay;
  logic ring_word_latched;
  logic access_enable;
  logic access_clock;

  // arbitration: turnaround, then loop processor, then ring. The ring also
  // waits in the loop processor's grant cycles, because the loop processor
  // keeps its request up from its read-back to its write.
  assign turnaround = new_read | merge_read | merge_write | stage_write;
  assign loop_take = loop_request & ~loop_grant & ~turnaround & ~reserved;
  assign ring_take = ring_request & ~ring_grant & ~turnaround & ~reserved & ~loop_request;

  // clock of the access registers, open in any cycle that can load one
  assign access_enable = ~reset_n | turnaround | capture_carrier | loop_request | ring_request;

  clock_gate u_access_gate (
    .clock       (clock),
    .enable      (access_enable),
    .test_enable (test_mode),
    .gated_clock (access_clock)
  );

  // stored phases of the channel leaving the engine; the code phase comes
  // in the cycle of the merge itself
  assign engine_data = store_data[capture_engine];

  always_ff @(posedge access_clock) begin
    if (capture_carrier) begin
      carrier_phase <= engine_data;
    end
  end

  // memory pins
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ram_enable <= 2'b00;
      ram_write <= 2'b00;
    end else if (turnaround) begin
      ram_enable <= 2'b11;
      ram_write <= {2{merge_write | stage_write}};
    end else if (loop_take) begin
      ram_enable <= 2'b11;
      ram_write <= {2{loop_write}};
    end else if (ring_take) begin
      ram_enable <= {ring_word, ~ring_word};
      ram_write <= {2{ring_write}};
    end else begin
      ram_enable <= 2'b00;
      ram_write <= 2'b00;
    end
  end

  // the address and write data load in every open cycle, but the memories
  // sample them only with their enables, which follow a cycle that opened
  // the gate.
  always_ff @(posedge access_clock) begin
    if (new_read) begin
      ram_address <= new_channel;
    end else if (merge_read | merge_write) begin
      ram_address <= merge_channel;
    end else if (stage_write) begin
      ram_address <= stage_channel;
    end else if (loop_take) begin
      ram_address <= loop_channel;
    end else begin
      ram_address <= ring_channel;
    end
  end

  // the merge keeps bits 63:32 as read in the same turnaround, so a ring
  // write to any other field of the channel survives the store.
  always_ff @(posedge access_clock) begin
    if (merge_write) begin
      ram_write_data[0] <= {ram_read_data[0][63:32], carrier_phase};
      ram_write_data[1] <= {ram_read_data[1][63:32], engine_data};
    end else if (stage_write) begin
      ram_write_data <= stage_words;
    end else if (loop_take) begin
      ram_write_data <= loop_write_data;
    end else begin
      ram_write_data <= {2{ring_write_data}};
    end
  end

  // grants in the access cycle, read data two cycles later
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      loop_grant <= 1'b0;
      ring_grant <= 1'b0;
      loop_read_delay <= 3'b000;
      ring_read_delay <= 3'b000;
    end else begin
      loop_grant <= loop_take;
      ring_grant <= ring_take;
      loop_read_delay <= {loop_read_delay[1:0], loop_take & ~loop_write};
      ring_read_delay <= {ring_read_delay[1:0], ring_take & ~ring_write};
    end
  end

  always_ff @(posedge access_clock) begin
    if (ring_take) begin
      ring_word_latched <= ring_word;
    end
  end

  assign loop_read_valid = loop_read_delay[2];
  assign loop_read_data = {ram_read_data[1], ram_read_data[0]};
  assign ring_read_valid = ring_read_delay[2];
  assign ring_read_data = ram_read_data[ring_word_latched];

endmodule
