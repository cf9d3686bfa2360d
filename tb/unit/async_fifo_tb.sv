`timescale 1ps / 1ps

module async_fifo_tb;

  logic adc_clock = 1'b0;
  logic core_clk = 1'b0;
  logic core_running = 1'b1;
  logic adc_reset_n = 1'b0;
  logic core_reset_n = 1'b0;
  logic write_valid = 1'b0;
  logic [31:0] write_data = '0;
  logic write_chunk_start = 1'b0;
  logic write_ready;
  logic [47:0] chunk_tag = '0;
  logic count_reset_n;
  logic write_reset_n;
  logic write_clear;
  logic read_reset_n;
  logic word_valid;
  logic [31:0] word_data;
  logic word_chunk_start;
  logic [47:0] word_chunk_tag;

  int adc_half = 4073;
  int core_half = 407;
  int errors = 0;

  async_fifo dut (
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

  // the same FIFO with its gates held open, compared at every edge of each side
  logic open_write_ready;
  logic open_count_reset_n;
  logic open_write_reset_n;
  logic open_write_clear;
  logic open_read_reset_n;
  logic open_word_valid;
  logic [31:0] open_word_data;
  logic open_word_chunk_start;
  logic [47:0] open_word_chunk_tag;
  int gate_errors = 0;
  int word_gate_closed = 0;
  int memory_gate_closed = 0;

  async_fifo open_gate (
    .test_mode         (1'b1),
    .write_clock       (adc_clock),
    .adc_reset_n       (adc_reset_n),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_chunk_start (write_chunk_start),
    .write_ready       (open_write_ready),
    .chunk_tag         (chunk_tag),
    .count_reset_n     (open_count_reset_n),
    .write_reset_n     (open_write_reset_n),
    .write_clear       (open_write_clear),
    .read_clock        (core_clk),
    .core_reset_n      (core_reset_n),
    .read_reset_n      (open_read_reset_n),
    .word_valid        (open_word_valid),
    .word_data         (open_word_data),
    .word_chunk_start  (open_word_chunk_start),
    .word_chunk_tag    (open_word_chunk_tag)
  );

  always @(negedge core_clk) begin
    if (dut.word_enable === 1'b0) begin
      word_gate_closed++;
    end
    if ({read_reset_n, word_valid, word_data, word_chunk_start, word_chunk_tag}
        !== {open_read_reset_n, open_word_valid, open_word_data, open_word_chunk_start, open_word_chunk_tag}) begin
      if (gate_errors < 10) begin
        $error("gated FIFO read side differs from the open one at %0t", $time);
      end
      gate_errors++;
    end
  end

  always @(negedge adc_clock) begin
    if (dut.memory_enable === 1'b0) begin
      memory_gate_closed++;
    end
    for (int i = 0; i < 8; i++) begin
      if (dut.memory[i] !== open_gate.memory[i]) begin
        if (gate_errors < 10) begin
          $error("gated FIFO word %0d differs from the open one at %0t", i, $time);
        end
        gate_errors++;
      end
    end
    if ({write_ready, count_reset_n, write_reset_n, write_clear}
        !== {open_write_ready, open_count_reset_n, open_write_reset_n, open_write_clear}) begin
      gate_errors++;
    end
  end

  initial forever #(adc_half) adc_clock = ~adc_clock;
  initial forever #(core_half) core_clk = core_running ? ~core_clk : 1'b0;

  // writer: a word every other converter cycle, a chunk start every eighth,
  // each word a new number; the tag register follows the chunk-start words
  typedef struct {
    logic [31:0] data;
    logic start;
    int epoch;
  } entry_t;

  entry_t expected [$];
  int epoch = 0;
  int sequence_number = 1;
  int accepted = 0;
  int popped = 0;
  int lost = 0;
  int phase = 0;
  bit writing = 1'b1;
  logic [47:0] tag_of [int];
  int first_write_after_reset = 0;
  int reset_seen_writes = 0;
  logic write_reset_previous = 1'b0;

  always @(posedge adc_clock) begin
    if (write_valid && write_ready) begin
      expected.push_back('{data: write_data, start: write_chunk_start, epoch: epoch});
      accepted++;
      if (write_chunk_start) begin
        chunk_tag <= {16'h5a5a, write_data};
        tag_of[write_data] = {16'h5a5a, write_data};
      end
    end
    if (write_reset_n && !write_reset_previous) begin
      first_write_after_reset = 1;
    end
    if (!write_reset_n && write_reset_previous) begin
      epoch++;
    end
    write_reset_previous = write_reset_n;
    phase++;
    if (writing && write_reset_n && (phase % 2 == 0 || first_write_after_reset == 1)) begin
      if (first_write_after_reset == 1) begin
        reset_seen_writes++;
      end
      first_write_after_reset = 0;
      write_valid <= 1'b1;
      write_data <= sequence_number;
      write_chunk_start <= (sequence_number % 8 == 0);
      sequence_number++;
    end else begin
      write_valid <= 1'b0;
    end
  end

  // reader: every word in order, a word lost only to a clear
  entry_t front;
  always @(posedge core_clk) begin
    #1;
    if (word_valid === 1'b1) begin
      popped++;
      while (expected.size() > 0 && expected[0].data != word_data && expected[0].epoch < epoch) begin
        void'(expected.pop_front());
        lost++;
      end
      if (expected.size() == 0) begin
        $error("word %0d read from an empty FIFO", word_data);
        errors++;
      end else begin
        front = expected.pop_front();
        if (front.data !== word_data || front.start !== word_chunk_start) begin
          $error("read word %0d start %b, expected %0d start %b", word_data, word_chunk_start, front.data, front.start);
          errors++;
        end
        if (word_chunk_start && word_chunk_tag !== tag_of[word_data]) begin
          $error("tag %h with word %0d", word_chunk_tag, word_data);
          errors++;
        end
      end
    end else if ($isunknown(word_valid) && core_reset_n === 1'b1) begin
      $error("word_valid unknown");
      errors++;
    end
  end

  task automatic core_cycles(input int number);
    repeat (number) @(posedge core_clk);
  endtask

  task automatic pulse_core_reset(input int core_cycles_low);
    @(posedge core_clk);
    #1;
    core_reset_n = 1'b0;
    core_cycles(core_cycles_low);
    #1;
    core_reset_n = 1'b1;
  endtask

  task automatic pulse_adc_reset(input int adc_cycles_low);
    @(posedge adc_clock);
    #1;
    adc_reset_n = 1'b0;
    repeat (adc_cycles_low) @(posedge adc_clock);
    #1;
    adc_reset_n = 1'b1;
  endtask

  task automatic expect_drained(input string where);
    core_cycles(200);
    while (expected.size() > 0 && expected[0].epoch < epoch) begin
      void'(expected.pop_front());
      lost++;
    end
    if (writing == 1'b0 && expected.size() != 0) begin
      $error("%s: %0d words never came out", where, expected.size());
      errors++;
    end
  endtask

  // neither side takes a transfer while it is held
  always @(posedge adc_clock) begin
    if (write_reset_n === 1'b0 && write_ready !== 1'b0) begin
      $error("write side ready while held");
      errors++;
    end
  end

  always @(posedge core_clk) begin
    if (read_reset_n === 1'b0 && word_valid === 1'b1) begin
      #1;
      if (read_reset_n === 1'b0 && word_valid === 1'b1) begin
        $error("word presented while the read side is held");
        errors++;
      end
    end
  end

  // the sample count follows the converter reset, and after a converter reset
  // long enough for the clear, with the core running, the write side is free
  // on the same edge as the count
  int reset_cycles = 0;
  bit core_up_through = 1'b0;
  int long_resets = 0;
  always @(posedge adc_clock) begin
    if (count_reset_n !== adc_reset_n && $time > 30000) begin
      $error("sample count reset %b, converter reset %b", count_reset_n, adc_reset_n);
      errors++;
    end
    if (adc_reset_n === 1'b0) begin
      if (reset_cycles == 0) begin
        core_up_through = (core_reset_n === 1'b1) && core_running;
      end else if (core_reset_n !== 1'b1 || !core_running) begin
        core_up_through = 1'b0;
      end
      reset_cycles++;
    end else begin
      if (reset_cycles >= 8 && core_up_through) begin
        long_resets++;
        if (write_reset_n !== 1'b1) begin
          $error("write side held on the first edge after a converter reset of %0d cycles", reset_cycles);
          errors++;
        end
      end
      reset_cycles = 0;
    end
  end

  bit count_reset_fell = 1'b0;
  always @(negedge count_reset_n) count_reset_fell = 1'b1;

  initial begin
    // both resets from power-up
    #30000;
    core_reset_n = 1'b1;
    adc_reset_n = 1'b1;
    core_cycles(400);

    // converter reset alone in mid-traffic
    count_reset_fell = 1'b0;
    pulse_adc_reset(3);
    core_cycles(300);
    if (!count_reset_fell) begin
      $error("a converter reset did not reset the sample count");
      errors++;
    end

    // converter resets longer than the clear, with either converter clock
    pulse_adc_reset(10);
    core_cycles(300);
    adc_half = 12219;
    core_cycles(300);
    pulse_adc_reset(8);
    core_cycles(300);
    adc_half = 4073;
    core_cycles(300);

    // core reset alone, as short as allowed, with the slow converter clock
    adc_half = 12219;
    core_cycles(300);
    count_reset_fell = 1'b0;
    pulse_core_reset(16);
    core_cycles(600);
    if (count_reset_fell) begin
      $error("a core reset reset the sample count");
      errors++;
    end

    // a converter reset of one cycle, and both resets overlapping
    pulse_adc_reset(1);
    core_cycles(600);
    fork
      pulse_core_reset(40);
      begin
        core_cycles(10);
        pulse_adc_reset(2);
      end
    join
    core_cycles(600);

    // the core stalls until the FIFO fills, then a core reset while it is full
    adc_half = 4073;
    core_cycles(100);
    core_running = 1'b0;
    #300000;
    if (write_ready !== 1'b0 || expected.size() != 8) begin
      $error("FIFO full at %0d words while the core was stopped", expected.size());
      errors++;
    end
    core_running = 1'b1;
    core_cycles(300 + $urandom % 20);
    core_running = 1'b0;
    #300000;
    if (write_ready !== 1'b0 || expected.size() != 8) begin
      $error("FIFO full at %0d words while the core was stopped", expected.size());
      errors++;
    end
    core_running = 1'b1;
    pulse_core_reset(20);
    core_cycles(600);

    // many resets of either side at random moments
    for (int i = 0; i < 60; i++) begin
      core_cycles($urandom % 300);
      if ($urandom % 2) begin
        pulse_core_reset(16 + $urandom % 20);
      end else begin
        pulse_adc_reset(1 + $urandom % 4);
      end
    end
    core_cycles(600);

    // the last words drain
    writing = 1'b0;
    expect_drained("end");

    $display("%0d words accepted, %0d read, %0d lost to resets, %0d first-cycle writes after reset",
             accepted, popped, lost, reset_seen_writes);
    if (popped < 400 || reset_seen_writes < 40 || long_resets < 2) begin
      $error("too little traffic");
      errors++;
    end
    $display("FIFO gates: %0d core edges with the word gate closed, %0d converter edges with the memory gate closed, %0d differences from the open twin",
             word_gate_closed, memory_gate_closed, gate_errors);
    if (gate_errors != 0 || word_gate_closed == 0 || memory_gate_closed == 0) begin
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
