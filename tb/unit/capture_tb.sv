`timescale 1ps / 1ps

module capture_tb;

  logic adc_clock = 1'b0;
  logic core_clk = 1'b0;
  logic core_running = 1'b1;
  logic adc_rst_pin = 1'b0;
  logic adc_reset_n;
  logic core_reset_n = 1'b0;
  logic [15:0] adc_data = '0;
  logic capture_enable = 1'b0;
  logic capture_hold = 1'b0;
  logic narrow_request = 1'b0;
  logic gap_toggle = 1'b0;
  logic [28:0] gap_tens = '0;
  logic count_reset_n;
  logic write_reset_n;
  logic write_clear;
  logic read_reset_n;
  logic write_valid;
  logic [31:0] write_data;
  logic write_chunk_start;
  logic write_ready;
  logic [47:0] chunk_tag;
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

  int adc_half = 4073;
  int errors = 0;

  capture dut (
    .test_mode         (1'b0),
    .adc_clock         (adc_clock),
    .adc_data          (adc_data),
    .count_reset_n     (count_reset_n),
    .write_reset_n     (write_reset_n),
    .write_clear       (write_clear),
    .core_clk          (core_clk),
    .read_reset_n      (read_reset_n),
    .capture_enable    (capture_enable),
    .capture_hold      (capture_hold),
    .narrow_request    (narrow_request),
    .gap_toggle        (gap_toggle),
    .gap_tens          (gap_tens),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_chunk_start (write_chunk_start),
    .write_ready       (write_ready),
    .chunk_tag         (chunk_tag),
    .adc_edge_toggle   (adc_edge_toggle),
    .marker_toggle     (marker_toggle),
    .start_toggle      (start_toggle),
    .restart_toggle    (restart_toggle),
    .capture_running   (capture_running),
    .capture_held      (capture_held),
    .converter_ready   (converter_ready),
    .fifo_overflow     (fifo_overflow)
  );

  reset_sync u_adc_reset_sync (
    .clock       (adc_clock),
    .reset_n_pin (adc_rst_pin),
    .test_mode   (1'b0),
    .reset_n     (adc_reset_n)
  );

  async_fifo u_fifo (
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

  // the same capture with its gates held open. every output and the start
  // count agree on every edge; the packed word and its chunk-start mark are
  // read only under word_valid, so they are compared only then, and a word
  // taken by the FIFO was packed from two loads with the pack gate open.
  logic open_write_valid;
  logic [31:0] open_write_data;
  logic open_write_chunk_start;
  logic [47:0] open_chunk_tag;
  logic open_adc_edge_toggle;
  logic open_marker_toggle;
  logic open_start_toggle;
  logic open_restart_toggle;
  logic open_capture_running;
  logic open_capture_held;
  logic open_converter_ready;
  logic open_fifo_overflow;
  logic [1:0] pack_open_before = '0;
  int gate_errors = 0;
  int tag_gate_closed = 0;
  int pack_gate_closed = 0;

  capture open_gate (
    .test_mode         (1'b1),
    .adc_clock         (adc_clock),
    .adc_data          (adc_data),
    .count_reset_n     (count_reset_n),
    .write_reset_n     (write_reset_n),
    .write_clear       (write_clear),
    .core_clk          (core_clk),
    .read_reset_n      (read_reset_n),
    .capture_enable    (capture_enable),
    .capture_hold      (capture_hold),
    .narrow_request    (narrow_request),
    .gap_toggle        (gap_toggle),
    .gap_tens          (gap_tens),
    .write_valid       (open_write_valid),
    .write_data        (open_write_data),
    .write_chunk_start (open_write_chunk_start),
    .write_ready       (write_ready),
    .chunk_tag         (open_chunk_tag),
    .adc_edge_toggle   (open_adc_edge_toggle),
    .marker_toggle     (open_marker_toggle),
    .start_toggle      (open_start_toggle),
    .restart_toggle    (open_restart_toggle),
    .capture_running   (open_capture_running),
    .capture_held      (open_capture_held),
    .converter_ready   (open_converter_ready),
    .fifo_overflow     (open_fifo_overflow)
  );

  always @(negedge adc_clock) begin
    if (dut.tag_enable === 1'b0) begin
      tag_gate_closed++;
    end
    if (dut.pack_enable === 1'b0) begin
      pack_gate_closed++;
    end
    if ({write_valid, chunk_tag, adc_edge_toggle, marker_toggle, start_toggle, restart_toggle, dut.start_count}
        !== {open_write_valid, open_chunk_tag, open_adc_edge_toggle, open_marker_toggle, open_start_toggle,
             open_restart_toggle, open_gate.start_count}
        || (dut.word_valid === 1'b1 && {write_data, write_chunk_start} !== {open_write_data, open_write_chunk_start})) begin
      if (gate_errors < 10) begin
        $error("gated capture differs from the open one at %0t", $time);
      end
      gate_errors++;
    end
    if (write_valid === 1'b1 && pack_open_before !== 2'b11) begin
      $error("a word reached the FIFO from a load with the pack gate closed at %0t", $time);
      gate_errors++;
    end
  end

  always @(posedge adc_clock) begin
    pack_open_before <= {pack_open_before[0], dut.pack_enable};
  end

  always @(negedge core_clk) begin
    if ({capture_running, capture_held, converter_ready, fifo_overflow}
        !== {open_capture_running, open_capture_held, open_converter_ready, open_fifo_overflow}) begin
      gate_errors++;
    end
  end

  initial forever #(adc_half) adc_clock = ~adc_clock;
  initial forever #407 core_clk = core_running ? ~core_clk : 1'b0;

  // converter: each sample is its own edge number
  int edge_index = 0;
  always @(posedge adc_clock) begin
    edge_index <= edge_index + 1;
    adc_data <= 16'(edge_index + 1);
  end

  // count of every sample as the specification gives it: zero for the sample
  // at the first edge after the converter reset pin is released, one or three
  // per edge, and the count of the last kept sample plus (G + 5) / 10 for the
  // first sample after a restart. the sample taken at an edge is the value
  // driven at the edge before.
  longint model_count [int];
  longint count_now = 0;
  bit count_started = 1'b0;
  int first_after_release = -1;
  int last_marked = -1;
  int step = 1;
  logic marker_previous = 1'b0;
  logic restart_previous = 1'b0;
  int restarts = 0;
  int tens_answer = 0;
  int answer_delay = 3000;
  int restart_edge = -1;
  int taken;
  logic pin_at_edge;

  always @(posedge adc_clock) begin
    taken = int'(adc_data);
    pin_at_edge = adc_rst_pin;
    #1;
    if (pin_at_edge !== 1'b1) begin
      count_started = 1'b0;
    end else begin
      if (!count_started) begin
        count_now = 0;
        count_started = 1'b1;
        first_after_release = taken;
      end else if (restart_toggle !== restart_previous) begin
        count_now = model_count[last_marked] + tens_answer;
        restarts++;
        restart_edge = taken;
      end else begin
        count_now = count_now + step;
      end
      model_count[taken] = count_now;
      if (marker_toggle !== marker_previous) begin
        last_marked = taken;
      end
    end
    marker_previous = marker_toggle;
    restart_previous = restart_toggle;
  end

  // the gap comes back from the pll_hi side some time after a restart
  always @(restart_toggle) begin
    if (count_reset_n === 1'b1 && $time > 0) begin
      #(answer_delay);
      gap_tens = 29'(tens_answer);
      gap_toggle = ~gap_toggle;
    end
  end

  // core side: words, chunks and tags
  int words_in_chunk = -1;
  int chunks = 0;
  int short_chunks = 0;
  int words = 0;
  int last_index = -1;
  logic [47:0] chunk_first_tag [$];
  int chunk_first_sample [$];
  int overflows = 0;

  always @(posedge core_clk) begin
    #1;
    if (fifo_overflow === 1'b1) begin
      overflows++;
    end
    if (word_valid === 1'b1) begin
      words++;
      if (word_data[31:16] != word_data[15:0] + 16'd1) begin
        $error("word %h does not hold two consecutive samples, earlier low", word_data);
        errors++;
      end
      if (word_chunk_start) begin
        if (words_in_chunk >= 0 && words_in_chunk != 512) begin
          short_chunks++;
        end
        words_in_chunk = 1;
        if (!model_count.exists(int'(word_data[15:0]))) begin
          $error("no count for sample %0d", word_data[15:0]);
          errors++;
        end else if (word_chunk_tag !== 48'(model_count[int'(word_data[15:0])])) begin
          $error("chunk at sample %0d: tag %0d, expected %0d", word_data[15:0], word_chunk_tag,
                 model_count[int'(word_data[15:0])]);
          errors++;
        end
        chunk_first_tag.push_back(word_chunk_tag);
        chunk_first_sample.push_back(int'(word_data[15:0]));
      end else begin
        if (words_in_chunk < 0) begin
          $error("word %h outside a chunk", word_data);
          errors++;
        end else begin
          if (word_data[15:0] != 16'(last_index + 1)) begin
            $error("word %h after sample %0d within a chunk", word_data, last_index);
            errors++;
          end
          words_in_chunk++;
          if (words_in_chunk == 512) begin
            chunks++;
          end
        end
      end
      last_index = int'(word_data[31:16]);
    end
  end

  task automatic adc_cycles(input int number);
    repeat (number) @(posedge adc_clock);
  endtask

  task automatic core_write(ref logic signal, input logic value);
    @(posedge core_clk);
    #1;
    signal = value;
  endtask

  // chunk boundaries fall every 1,024 samples from the first after a reset or restart
  task automatic check_boundaries(input string where, input longint origin);
    foreach (chunk_first_tag[i]) begin
      if ((chunk_first_tag[i] - origin) % (1024 * step) != 0) begin
        $error("%s: chunk tag %0d off the boundaries from %0d", where, chunk_first_tag[i], origin);
        errors++;
      end
    end
    chunk_first_tag.delete();
    chunk_first_sample.delete();
  endtask

  // a converter reset longer than the clear: chunk 0 starts with the sample at
  // the first edge after the pin's release, with tag 0
  task automatic check_first_chunk(input string where);
    if (chunk_first_tag.size() == 0) begin
      $error("%s: no chunk", where);
      errors++;
    end else if (chunk_first_tag[0] !== 48'd0 || chunk_first_sample[0] != first_after_release) begin
      $error("%s: first chunk tag %0d at sample %0d, expected tag 0 at sample %0d", where, chunk_first_tag[0],
             chunk_first_sample[0], first_after_release);
      errors++;
    end
  endtask

  task automatic converter_reset(input int cycles);
    @(posedge adc_clock);
    #1;
    adc_rst_pin = 1'b0;
    adc_cycles(cycles);
    #1;
    adc_rst_pin = 1'b1;
  endtask

  int words_before;
  int chunks_before;

  initial begin
    #40000;
    core_reset_n = 1'b1;
    adc_rst_pin = 1'b1;
    adc_cycles(10);
    if (capture_running !== 1'b0) begin
      $error("capture running without enable");
      errors++;
    end

    // enable mid-chunk: the first chunk starts on the next boundary
    adc_cycles(300);
    core_write(capture_enable, 1'b1);
    adc_cycles(1024 * 3 + 100);
    if (capture_running !== 1'b1 || chunks < 2) begin
      $error("capture did not run: %0d chunks", chunks);
      errors++;
    end
    check_boundaries("enable", 0);

    // disable mid-chunk: the rest of the chunk is dropped
    core_write(capture_enable, 1'b0);
    adc_cycles(20);
    words_before = words;
    adc_cycles(600);
    if (words != words_before) begin
      $error("%0d words after disable", words - words_before);
      errors++;
    end
    core_write(capture_enable, 1'b1);
    adc_cycles(2200);
    check_boundaries("enable again", 0);

    // the core stops until the FIFO overflows: flag and a discarded chunk
    short_chunks = 0;
    core_running = 1'b0;
    #200000;
    core_running = 1'b1;
    adc_cycles(2200);
    if (overflows != 1 || short_chunks < 1) begin
      $error("overflow gave %0d flags and %0d short chunks", overflows, short_chunks);
      errors++;
    end
    check_boundaries("overflow", 0);

    // a hold for a switch to narrow: no words, then a restart with the gap
    core_write(capture_hold, 1'b1);
    adc_cycles(10);
    if (capture_held !== 1'b1 || capture_running !== 1'b0) begin
      $error("hold not taken");
      errors++;
    end
    words_before = words;
    adc_cycles(300);
    if (words != words_before) begin
      $error("words during the hold");
      errors++;
    end
    core_write(narrow_request, 1'b1);
    adc_half = 12219;
    step = 3;
    adc_cycles(40);
    tens_answer = 23456;
    answer_delay = 3000;
    chunks_before = chunks;
    core_write(capture_hold, 1'b0);
    adc_cycles(3200);
    if (restarts != 1 || chunks - chunks_before < 2) begin
      $error("restart gave %0d restarts and %0d chunks", restarts, chunks - chunks_before);
      errors++;
    end
    check_boundaries("restart to narrow", model_count[restart_edge]);

    // back to wide with a late gap: the first chunk is dropped, counts stay right
    core_write(capture_hold, 1'b1);
    adc_cycles(100);
    core_write(narrow_request, 1'b0);
    adc_half = 4073;
    step = 1;
    adc_cycles(40);
    tens_answer = 7777;
    answer_delay = 60000;
    chunks_before = chunks;
    core_write(capture_hold, 1'b0);
    adc_cycles(3200);
    if (restarts != 2 || chunks - chunks_before < 2) begin
      $error("late restart gave %0d chunks", chunks - chunks_before);
      errors++;
    end
    if (chunk_first_tag.size() > 0 && chunk_first_tag[0] == model_count[restart_edge]) begin
      $error("first chunk written before its count was known");
      errors++;
    end
    check_boundaries("late gap", model_count[restart_edge]);

    // converter reset mid-chunk: the count starts again at zero; a short reset
    // may lose chunk 0 to the FIFO clear, a long one keeps it
    adc_cycles(500);
    converter_reset(3);
    adc_cycles(2200);
    check_boundaries("short converter reset", 0);
    if (model_count[int'(dut.sample)] > 3000) begin
      $error("count not restarted by the converter reset");
      errors++;
    end
    adc_cycles(300);
    chunk_first_tag.delete();
    chunk_first_sample.delete();
    converter_reset(12);
    adc_cycles(2200);
    check_first_chunk("converter reset");
    check_boundaries("converter reset", 0);

    // core reset: capture stops and stays stopped until enabled again
    @(posedge core_clk);
    #1;
    core_reset_n = 1'b0;
    capture_enable = 1'b0;
    repeat (20) @(posedge core_clk);
    #1;
    core_reset_n = 1'b1;
    adc_cycles(20);
    words_before = words;
    adc_cycles(1500);
    if (words != words_before || capture_running !== 1'b0) begin
      $error("capture ran after a core reset");
      errors++;
    end
    core_write(capture_enable, 1'b1);
    adc_cycles(2300);
    check_boundaries("after core reset", 0);

    // capture enabled while the converter is in reset, in narrow mode
    core_write(capture_enable, 1'b0);
    @(posedge adc_clock);
    #1;
    adc_rst_pin = 1'b0;
    core_write(narrow_request, 1'b1);
    adc_half = 12219;
    step = 3;
    core_write(capture_enable, 1'b1);
    adc_cycles(10);
    chunk_first_tag.delete();
    chunk_first_sample.delete();
    #1;
    adc_rst_pin = 1'b1;
    adc_cycles(2300);
    check_first_chunk("enable in converter reset");
    check_boundaries("enable in converter reset", 0);

    $display("%0d words, %0d whole chunks, %0d restarts, %0d overflows", words, chunks, restarts, overflows);
    if (overflows != 1) begin
      $error("%0d overflow flags for one overflow", overflows);
      errors++;
    end
    $display("capture gates: %0d edges with the tag gate closed, %0d with the pack gate closed, %0d differences",
             tag_gate_closed, pack_gate_closed, gate_errors);
    if (gate_errors != 0 || tag_gate_closed == 0 || pack_gate_closed == 0) begin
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
