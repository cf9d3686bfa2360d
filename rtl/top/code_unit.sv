module code_unit (
  input  logic                clock,
  input  logic                reset_n,
  input  logic                test_mode,

  // code memories, 16 codes of 16 words each
  output logic [2:0]          ram_enable,
  output logic [2:0]          ram_write,
  output logic [7:0]          ram_address,
  output logic [255:0]        ram_write_data,
  input  logic [2:0][255:0]   ram_read_data,

  // window fetch for the turnaround, window ready 7 cycles after the fetch
  input  logic                reserved,
  input  logic                fetch,
  input  logic [5:0]          fetch_select,
  input  logic [11:0]         fetch_index,
  input  logic [11:0]         fetch_length_m1,
  output logic [63:0]         window,

  // ring
  input  logic                ring_request,
  input  logic                ring_write,
  input  logic [1:0]          ring_memory,
  input  logic [7:0]          ring_word,
  input  logic [1:0]          ring_quarter,
  input  logic [63:0]         ring_write_data,
  output logic                ring_grant,
  output logic                ring_read_valid,
  output logic [63:0]         ring_read_data
);

  logic [12:0] fetch_length;
  logic [11:0] index_back;
  logic [11:0] index_wrapped;
  logic [11:0] fetch_start;

  logic start_valid;
  logic [11:0] start;
  logic [12:0] start_length;
  logic [3:0] start_last_word;
  logic [5:0] start_select;
  logic [12:0] distance;

  logic plan_valid;
  logic [5:0] plan_select;
  logic [3:0] plan_word;
  logic [7:0] plan_offset;
  logic [5:0] plan_distance;
  logic plan_next;
  logic plan_wrap;
  logic [1:0] read_step;

  logic turn_read;
  logic [1:0] turn_memory;

  logic [1:0] data_valid;
  logic [2:0][1:0] read_memory;
  logic [1:0][7:0] data_offset;
  logic [1:0][5:0] data_distance;
  logic [1:0] data_wrap;
  logic [255:0] code_word;

  logic [127:0] segment;
  logic [63:0] straight;
  logic [63:0] wrapped;
  logic [63:0] keep;

  logic turn_access;
  logic ring_memory_access;
  logic ring_hold_write;
  logic ring_take;
  logic [2:0][63:0] held;
  logic [2:0] ring_read_delay;
  logic [1:0] ring_quarter_latched;

  logic window_enable;
  logic window_clock;
  logic quarter_enable;
  logic quarter_clock;

  // clocks of the window fetch with the memory pins, and of the ring quarters
  assign window_enable = ~reset_n | fetch | start_valid | plan_valid | (|read_step) | (|data_valid) | ring_request | ring_read_delay[0] | ring_read_delay[1];
  assign quarter_enable = ~reset_n | ring_request;

  clock_gate u_window_gate (
    .clock       (clock),
    .enable      (window_enable),
    .test_enable (test_mode),
    .gated_clock (window_clock)
  );

  clock_gate u_ring_gate (
    .clock       (clock),
    .enable      (quarter_enable),
    .test_enable (test_mode),
    .gated_clock (quarter_clock)
  );

  // window start, (index - 4) mod L, with both sums formed side by side
  assign fetch_length = {1'b0, fetch_length_m1} + 13'd1;
  assign index_back = fetch_index - 12'd4;
  assign index_wrapped = fetch_index + fetch_length_m1 - 12'd3;
  assign fetch_start = (fetch_index[11:2] == 10'd0) ? index_wrapped : index_back;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= fetch;
    end
  end

  always_ff @(posedge window_clock) begin
    if (fetch) begin
      start <= fetch_start;
      start_length <= fetch_length;
      start_last_word <= fetch_length_m1[11:8];
      start_select <= fetch_select;
    end
  end

  // words to read: the start word, the next one when the window runs past
  // it, and word 0 when the window runs past the code end
  assign distance = start_length - {1'b0, start};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      plan_valid <= 1'b0;
    end else begin
      plan_valid <= start_valid;
    end
  end

  always_ff @(posedge window_clock) begin
    if (start_valid) begin
      plan_select <= start_select;
      plan_word <= start[11:8] + 4'd1;
      plan_offset <= start[7:0];
      plan_distance <= distance[5:0];
      plan_next <= (start[11:8] < start_last_word) & (start[7:0] > 8'd192);
      plan_wrap <= distance[12:6] == 7'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_step <= 2'b00;
    end else begin
      read_step <= {read_step[0], plan_valid};
    end
  end

  // ring: quarters 0 to 2 are held, quarter 3 writes the whole word
  assign turn_access = start_valid | plan_valid | read_step[0];
  assign ring_memory_access = ~ring_write | (ring_quarter == 2'd3);
  assign ring_hold_write = ring_request & ~ring_grant & ~ring_memory_access;
  assign ring_take = ring_request & ~ring_grant & ring_memory_access & ~reserved & ~turn_access;

  always_ff @(posedge quarter_clock) begin
    if (ring_hold_write) begin
      held[ring_quarter] <= ring_write_data;
    end
  end

  // memory pins
  assign turn_read = start_valid | (plan_valid & plan_next) | (read_step[0] & plan_wrap);
  assign turn_memory = start_valid ? start_select[5:4] : plan_select[5:4];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ram_enable <= 3'b000;
      ram_write <= 3'b000;
    end else begin
      for (int m = 0; m < 3; m++) begin
        ram_enable[m] <= (turn_read & (turn_memory == 2'(m))) | (ring_take & (ring_memory == 2'(m)));
        ram_write[m] <= ring_take & ring_write & (ring_memory == 2'(m));
      end
    end
  end

  // the memories sample the address only with their enable, which follows a
  // cycle that opened the gate.
  always_ff @(posedge window_clock) begin
    if (start_valid) begin
      ram_address <= {start_select[3:0], start[11:8]};
    end else if (plan_valid) begin
      ram_address <= {plan_select[3:0], plan_word};
    end else if (read_step[0]) begin
      ram_address <= {plan_select[3:0], 4'd0};
    end else begin
      ram_address <= ring_word;
    end
  end

  // the ring's data is held by the register block until the access ends
  assign ram_write_data = {ring_write_data, held[2], held[1], held[0]};

  // window extraction as the three words arrive
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      data_valid <= 2'b00;
    end else begin
      data_valid <= {data_valid[0], read_step[1]};
    end
  end

  always_ff @(posedge window_clock) begin
    if (read_step[1]) begin
      data_offset[0] <= plan_offset;
      data_distance[0] <= plan_distance;
      data_wrap[0] <= plan_wrap;
    end
    data_offset[1] <= data_offset[0];
    data_distance[1] <= data_distance[0];
    data_wrap[1] <= data_wrap[0];
  end

  // one word a cycle comes back, from the memory read two cycles before.
  // The select shifts only while the gate is open, which covers each read
  // and the two cycles after it.
  always_ff @(posedge window_clock) begin
    read_memory[0] <= turn_read ? turn_memory : ring_memory;
    read_memory[2:1] <= read_memory[1:0];
  end

  assign code_word = ram_read_data[read_memory[2]];

  // the segment takes 128 chips from the first word, and its upper half
  // from the next word when the window starts in the last quarter.
  always_ff @(posedge window_clock) begin
    if (read_step[1]) begin
      case (plan_offset[7:6])
        2'd0: segment <= code_word[127:0];
        2'd1: segment <= code_word[191:64];
        2'd2: segment <= code_word[255:128];
        default: segment[63:0] <= code_word[255:192];
      endcase
    end
    if (data_valid[0] & (data_offset[0][7:6] == 2'd3)) begin
      segment[127:64] <= code_word[63:0];
    end
  end

  assign straight = 64'(segment >> data_offset[1][5:0]);
  assign wrapped = code_word[63:0] << data_distance[1];
  assign keep = ~(64'hffff_ffff_ffff_ffff << data_distance[1]);

  always_ff @(posedge window_clock) begin
    if (data_valid[1]) begin
      if (data_wrap[1]) begin
        window <= (straight & keep) | (wrapped & ~keep);
      end else begin
        window <= straight;
      end
    end
  end

  // ring grant and read data
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ring_grant <= 1'b0;
      ring_read_delay <= 3'b000;
    end else begin
      ring_grant <= ring_take | ring_hold_write;
      ring_read_delay <= {ring_read_delay[1:0], ring_take & ~ring_write};
    end
  end

  always_ff @(posedge quarter_clock) begin
    if (ring_take) begin
      ring_quarter_latched <= ring_quarter;
    end
  end

  assign ring_read_valid = ring_read_delay[2];
  assign ring_read_data = code_word[64 * ring_quarter_latched +: 64];

endmodule
