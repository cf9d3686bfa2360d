`timescale 1ps / 1ps

module corr_engine_unit_tb;
  import mica_pkg::*;

  localparam int CORE_HALF_PERIOD = 407;
  localparam int RING_HALF_PERIOD = 10000;
  localparam int WORDS = 512;
  localparam int PASSES = 14;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic replay_valid = 1'b0;
  logic [31:0] replay_data = '0;
  logic load_valid = 1'b0;
  logic [5:0] load_addr = '0;
  logic [31:0] load_data = '0;
  logic store_valid;
  logic [5:0] store_addr;
  logic [31:0] store_data;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic test_mode = 1'b0;
  logic [3:0] scan_out;

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  always #(RING_HALF_PERIOD) ring_clk = ~ring_clk;

  corr_engine dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .replay_valid   (replay_valid),
    .replay_data    (replay_data),
    .load_valid     (load_valid),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .store_valid    (store_valid),
    .store_addr     (store_addr),
    .store_data     (store_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  // golden model

  // channel loaded for the next pass and active in the last
  logic [31:0] next_sum [SUM_WORDS];
  logic [31:0] next_carrier_phase;
  logic [31:0] next_carrier_increment;
  logic [31:0] next_code_phase;
  logic [31:0] next_code_increment;
  logic [63:0] next_window;
  logic [31:0] next_control;
  logic [31:0] active_sum [SUM_WORDS];
  logic [31:0] active_carrier_phase;
  logic [31:0] active_carrier_increment;
  logic [31:0] active_code_phase;
  logic [31:0] active_code_increment;
  logic [63:0] active_window;
  logic [31:0] active_control;

  // state after the last pass
  logic [31:0] result_sum [SUM_WORDS];
  logic [31:0] result_carrier;
  longint result_code;
  bit result_known = 1'b0;
  logic [15:0] model_dither = DITHER_SEED;
  int pass_count = 0;

  // wipe-off table
  localparam int COSINE [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
  localparam int SINE [8] = '{1, 2, 2, 1, -1, -2, -2, -1};

  function automatic void wipe(input logic [2:0] k, input int in_phase, input int quadrature, output int wiped_in_phase, output int wiped_quadrature);
    wiped_in_phase = in_phase * COSINE[k] + quadrature * SINE[k];
    wiped_quadrature = quadrature * COSINE[k] - in_phase * SINE[k];
  endfunction

  function automatic int nibble(input logic [3:0] value);
    return int'(signed'(value));
  endfunction

  function automatic logic [31:0] round_code(input longint phase, input logic [15:0] dither_state, input int length);
    longint fraction;
    longint whole;
    longint total;
    longint index;
    logic [63:0] total_bits;
    logic [63:0] index_bits;

    fraction = phase & 64'hFFFF_FFFF;
    whole = phase >>> 32;
    total = fraction + longint'(dither_state[11:0]);
    index = (whole + (total >>> 32)) % length;
    total_bits = total;
    index_bits = index;
    return {index_bits[11:0], total_bits[31:12]};
  endfunction

  task automatic model_pass(input logic [31:0] words [WORDS]);
    bit narrow;
    bit boc;
    bit enable;
    logic [7:0] offset;
    int spacing;
    longint carrier_step;
    longint code_step;
    longint start_fraction;
    longint number;
    longint tap_phase;
    logic [31:0] theta [2];
    logic [15:0] sample;
    int wiped [2][2][2];
    bit replica [2][TAPS];
    int r;
    bit subcarrier;
    int term;
    logic [63:0] phase_bits;

    narrow = active_control[CONTROL_NARROW];
    boc = active_control[CONTROL_BOC];
    enable = active_control[CONTROL_ENABLE];
    offset = active_control[CONTROL_OFFSET +: 8];
    spacing = int'(active_control[CONTROL_SPACING +: 4]);
    carrier_step = longint'(active_carrier_increment) * (narrow ? 3 : 1);
    code_step = longint'(active_code_increment) * (narrow ? 3 : 1);
    start_fraction = longint'(active_code_phase[19:0]) <<< 12;

    for (int word = 0; word < SUM_WORDS; word++) begin
      result_sum[word] = active_sum[word];
    end

    if (enable) begin
      for (int n = 0; n < WORDS; n++) begin
        for (int s = 0; s < 2; s++) begin
          number = 2 * n + s;
          theta[0] = 32'(longint'(active_carrier_phase) + number * carrier_step);
          theta[1] = theta[0] + {offset, 24'd0};
          sample = words[n][16 * s +: 16];

          for (int a = 0; a < 2; a++) begin
            wipe(theta[a][31:29], nibble(sample[8 * a +: 4]), nibble(sample[8 * a + 4 +: 4]), wiped[s][a][0], wiped[s][a][1]);
          end

          // tap phase counted from the loaded index, in 2^-32 chip
          for (int tap = 0; tap < TAPS; tap++) begin
            tap_phase = start_fraction + number * code_step + longint'((PROMPT_TAP - tap) * spacing) * (longint'(1) <<< 28);
            r = int'(tap_phase >>> 32) + 4;
            if (r < 0 || r > 63) begin
              $display("bench error: window place %0d outside the window", r);
              failed++;
              r = 0;
            end
            phase_bits = tap_phase;
            subcarrier = boc & phase_bits[31];
            replica[s][tap] = active_window[r] ^ subcarrier;
          end
        end

        for (int tap = 0; tap < TAPS; tap++) begin
          for (int a = 0; a < 2; a++) begin
            for (int q = 0; q < 2; q++) begin
              term = (replica[0][tap] ? -wiped[0][a][q] : wiped[0][a][q]) + (replica[1][tap] ? -wiped[1][a][q] : wiped[1][a][q]);
              result_sum[4 * tap + 2 * a + q] = result_sum[4 * tap + 2 * a + q] + 32'(term);
            end
          end
        end
      end

      result_carrier = 32'(longint'(active_carrier_phase) + 1024 * carrier_step);
      result_code = (longint'(active_code_phase[31:20]) <<< 32) + start_fraction + 1024 * code_step;
    end else begin
      result_carrier = active_carrier_phase;
      result_code = (longint'(active_code_phase[31:20]) <<< 32) + start_fraction;
    end

    result_known = 1'b1;
  endtask

  // core side driver, one call per cycle

  bit expect_valid [2];
  logic [5:0] expect_address [2];
  logic [31:0] expect_data [2];
  bit expect_known [2];
  int store_beats = 0;

  task automatic core_cycle(input bit word_valid, input logic [31:0] word, input bit beat_valid, input logic [5:0] address, input logic [31:0] data);
    bit swap;
    int length;

    @(negedge core_clk);

    // store of the beat two cycles ago
    check(store_valid === expect_valid[1], $sformatf("store_valid %b, expected %b", store_valid, expect_valid[1]));
    if (expect_valid[1] && store_valid === 1'b1) begin
      store_beats++;
      check(store_addr === expect_address[1], $sformatf("store_addr %0d, expected %0d", store_addr, expect_address[1]));
      if (expect_known[1]) begin
        check(store_data === expect_data[1], $sformatf("store of %0d: %h, expected %h", expect_address[1], store_data, expect_data[1]));
      end
    end

    // expected stores
    expect_valid[1] = expect_valid[0];
    expect_address[1] = expect_address[0];
    expect_data[1] = expect_data[0];
    expect_known[1] = expect_known[0];
    swap = beat_valid && (address < SUM_WORDS || address == ADDRESS_CARRIER_PHASE || address == ADDRESS_CODE_PHASE);
    expect_valid[0] = swap && core_rst_n;
    expect_address[0] = address;
    expect_known[0] = result_known;
    expect_data[0] = 'x;
    if (swap && address < SUM_WORDS) begin
      expect_data[0] = result_sum[address];
    end
    if (swap && address == ADDRESS_CARRIER_PHASE) begin
      expect_data[0] = result_carrier;
    end
    if (swap && address == ADDRESS_CODE_PHASE) begin
      length = int'(active_control[CONTROL_LENGTH +: 12]) + 1;
      expect_data[0] = round_code(result_code, model_dither, length);
    end

    replay_valid <= word_valid;
    replay_data <= word_valid ? word : $urandom();
    load_valid <= beat_valid;
    load_addr <= beat_valid ? address : 6'($urandom());
    load_data <= beat_valid ? data : $urandom();
  endtask

  task automatic idle(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      core_cycle(1'b0, '0, 1'b0, '0, '0);
    end
  endtask

  // channels

  task automatic make_channel(input int pass_number);
    bit narrow;
    bit boc;
    bit enable;
    bit wrap;
    int length;
    int spacing;
    int index;
    longint most_step;
    longint step;

    narrow = $urandom_range(0, 1);
    boc = $urandom_range(0, 1);
    enable = 1'b1;
    wrap = $urandom_range(0, 1);
    length = 1023 * (1 << $urandom_range(0, 2));
    spacing = $urandom_range(0, 15);

    // fixed corners in the first passes, disabled channels in the last two
    case (pass_number)
      0: begin
        narrow = 0;
        boc = 0;
        length = 1023;
        wrap = 1;
      end
      1: begin
        narrow = 1;
        boc = 1;
        length = 4092;
        wrap = 1;
      end
      2: begin
        narrow = 0;
        boc = 1;
        length = 4092;
        wrap = 1;
      end
      3: begin
        narrow = 1;
        boc = 0;
        length = 1023;
        wrap = 1;
      end
      4: begin
        narrow = 0;
        boc = 0;
        length = 2046;
        wrap = 0;
        spacing = 15;
      end
      5: begin
        narrow = 1;
        boc = 1;
        length = 2046;
        wrap = 1;
        spacing = 15;
      end
      PASSES - 2: begin
        enable = 0;
      end
      PASSES - 1: begin
        enable = 0;
      end
    endcase

    // at most 52 chips in a pass keeps every tap inside the window
    most_step = (longint'(52) <<< 22) / (narrow ? 3 : 1);
    step = longint'($urandom()) % most_step;
    if (pass_number == 5) begin
      step = most_step;
    end
    if (wrap) begin
      step = (step < most_step / 4) ? step + most_step / 4 : step;
      index = length - 1 - $urandom_range(0, 6);
    end else begin
      index = $urandom_range(0, length - 60);
    end

    for (int word = 0; word < SUM_WORDS; word++) begin
      next_sum[word] = $urandom();
    end
    next_carrier_phase = $urandom();
    next_carrier_increment = $urandom();
    next_code_phase = {12'(index), 20'($urandom())};
    next_code_increment = 32'(step);
    next_window = {$urandom(), $urandom()};
    next_control = '0;
    next_control[CONTROL_NARROW] = narrow;
    next_control[CONTROL_BOC] = boc;
    next_control[CONTROL_OFFSET +: 8] = 8'($urandom());
    next_control[CONTROL_LENGTH +: 12] = 12'(length - 1);
    next_control[CONTROL_SPACING +: 4] = 4'(spacing);
    next_control[CONTROL_ENABLE] = enable;
  endtask

  // beats in random order, control word last
  task automatic turnaround();
    int order [$];
    int pick;
    logic [31:0] value;

    for (int word = 0; word < SUM_WORDS; word++) begin
      order.push_back(word);
    end
    for (int address = 32; address <= 37; address++) begin
      order.push_back(address);
    end
    order.shuffle();

    foreach (order[i]) begin
      pick = order[i];
      case (pick)
        32: value = next_carrier_phase;
        33: value = next_carrier_increment;
        34: value = next_code_phase;
        35: value = next_code_increment;
        36: value = next_window[31:0];
        37: value = next_window[63:32];
        default: value = next_sum[pick];
      endcase
      core_cycle(1'b0, '0, 1'b1, 6'(pick), value);
      if ($urandom_range(0, 3) == 0) begin
        idle(1);
      end
    end

    core_cycle(1'b0, '0, 1'b1, ADDRESS_CONTROL, next_control);
    model_dither = {model_dither[14:0], model_dither[15] ^ model_dither[13] ^ model_dither[12] ^ model_dither[10]};

    for (int word = 0; word < SUM_WORDS; word++) begin
      active_sum[word] = next_sum[word];
    end
    active_carrier_phase = next_carrier_phase;
    active_carrier_increment = next_carrier_increment;
    active_code_phase = next_code_phase;
    active_code_increment = next_code_increment;
    active_window = next_window;
    active_control = next_control;
  endtask

  task automatic replay_pass();
    logic [31:0] words [WORDS];

    for (int n = 0; n < WORDS; n++) begin
      words[n] = $urandom();
    end

    for (int n = 0; n < WORDS; n++) begin
      core_cycle(1'b1, words[n], 1'b0, '0, '0);
    end

    pass_count++;
    model_pass(words);
  endtask

  // ring side

  logic [95:0] ring_packets [$];
  logic [95:0] ring_collect;
  int ring_flits = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_collect = {ring_collect[79:0], ring_out_data};
      ring_flits++;
    end else if (ring_flits != 0) begin
      check(ring_flits == RING_FLITS, $sformatf("ring packet of %0d flits", ring_flits));
      ring_packets.push_back(ring_collect);
      ring_flits = 0;
    end
  end

  function automatic logic [95:0] packet(input logic [3:0] hop, input logic [1:0] kind, input logic [1:0] status, input logic [7:0] tag, input logic [15:0] address, input logic [63:0] data);
    return {hop, kind, status, tag, address, data};
  endfunction

  task automatic ring_send(input logic [95:0] flits);
    for (int f = 0; f < RING_FLITS; f++) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= flits[95 - 16 * f -: 16];
    end

    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  task automatic ring_wait(output logic [95:0] received, output bit arrived);
    arrived = 1'b0;
    received = '0;

    for (int c = 0; c < 200 && !arrived; c++) begin
      @(negedge ring_clk);
      if (ring_packets.size() != 0) begin
        received = ring_packets.pop_front();
        arrived = 1'b1;
      end
    end
  endtask

  task automatic ring_access(input logic [1:0] kind, input logic [15:0] address, input logic [63:0] data, input logic [1:0] status, input logic [63:0] expected, input string what);
    logic [95:0] received;
    bit arrived;
    logic [7:0] tag;

    tag = 8'($urandom());
    ring_packets.delete();
    ring_send(packet(4'd0, kind, 2'd0, tag, address, data));
    ring_wait(received, arrived);
    check(arrived, {what, ": no response"});
    if (arrived) begin
      check(received === packet(4'd0, RING_RESPONSE, status, tag, address, expected), $sformatf("%s: response %h, expected %h", what, received, packet(4'd0, RING_RESPONSE, status, tag, address, expected)));
    end
  endtask

  task automatic ring_tests();
    logic [95:0] sent;
    logic [95:0] received;
    bit arrived;

    // accesses to this node
    ring_access(RING_READ, ENGINE_INFO_ADDRESS, 64'h0123_4567_89ab_cdef, STATUS_DONE, 64'(TAPS), "ENGINE_INFO");
    ring_access(RING_READ, PASS_COUNT_ADDRESS, '0, STATUS_DONE, 64'(pass_count), "PASS_COUNT");
    ring_access(RING_WRITE, PASS_COUNT_ADDRESS, 64'hfeed_beef_0000_0007, STATUS_NO_REGISTER, 64'hfeed_beef_0000_0007, "write to PASS_COUNT");
    ring_access(RING_READ, 16'h0002, '0, STATUS_NO_REGISTER, '0, "unmapped read");
    ring_access(RING_UNDEFINED, ENGINE_INFO_ADDRESS, 64'h55aa, STATUS_NO_REGISTER, 64'h55aa, "type 3");

    // request for a later node
    ring_packets.delete();
    sent = packet(4'd3, RING_READ, 2'd0, 8'h5c, 16'h0001, 64'h1111_2222_3333_4444);
    ring_send(sent);
    ring_wait(received, arrived);
    check(arrived && received === packet(4'd2, RING_READ, 2'd0, 8'h5c, 16'h0001, 64'h1111_2222_3333_4444), $sformatf("forwarded request %h", received));

    // passing response
    sent = packet(4'd5, RING_RESPONSE, STATUS_NO_NODE, 8'h77, 16'h0abc, 64'hdead_0000_beef_0001);
    ring_send(sent);
    ring_wait(received, arrived);
    check(arrived && received === sent, $sformatf("forwarded response %h", received));

    repeat (20) @(negedge ring_clk);
    check(ring_packets.size() == 0, "spurious ring packet");
  endtask

  // ring reset in the middle of a request
  task automatic ring_reset_test();
    logic [95:0] cut;
    logic [95:0] received;
    bit arrived;

    cut = packet(4'd0, RING_READ, 2'd0, 8'h31, ENGINE_INFO_ADDRESS, '0);
    ring_packets.delete();
    for (int f = 0; f < RING_FLITS; f++) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= cut[95 - 16 * f -: 16];
      if (f == 3) begin
        ring_rst_n <= 1'b0;
      end
    end
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    repeat (3) @(negedge ring_clk);

    // request in the first ring cycle after the reset
    ring_rst_n <= 1'b1;
    ring_send_now(packet(4'd0, RING_READ, 2'd0, 8'h32, PASS_COUNT_ADDRESS, '0));
    ring_wait(received, arrived);
    check(arrived && received === packet(4'd0, RING_RESPONSE, STATUS_DONE, 8'h32, PASS_COUNT_ADDRESS, 64'(pass_count)), $sformatf("request right after ring reset: %h", received));

    repeat (20) @(negedge ring_clk);
    check(ring_packets.size() == 0, "response to the cut request");
  endtask

  // first flit in the current ring cycle
  task automatic ring_send_now(input logic [95:0] flits);
    ring_in_valid <= 1'b1;
    ring_in_data <= flits[95:80];
    for (int f = 1; f < RING_FLITS; f++) begin
      @(negedge ring_clk);
      ring_in_data <= flits[95 - 16 * f -: 16];
    end

    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  initial begin
    if ($test$plusargs("test_mode")) begin
      test_mode = 1'b1;
      $display("clock gates held open by test_mode");
    end

    expect_valid[0] = 1'b0;
    expect_valid[1] = 1'b0;
    expect_known[0] = 1'b0;
    expect_known[1] = 1'b0;

    // ring accesses in core reset
    repeat (3) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_access(RING_READ, ENGINE_INFO_ADDRESS, 64'h0000_0000_0000_abcd, STATUS_NOT_READY, 64'h0000_0000_0000_abcd, "read in core reset");
    ring_access(RING_WRITE, PASS_COUNT_ADDRESS, 64'h42, STATUS_NOT_READY, 64'h42, "write in core reset");

    // core reset released
    idle(4);
    core_rst_n <= 1'b1;
    idle(8);
    check(store_valid === 1'b0 && ring_out_valid === 1'b0 && scan_out === 4'd0, "outputs known after reset");
    ring_access(RING_READ, ENGINE_INFO_ADDRESS, '0, STATUS_DONE, 64'(TAPS), "ENGINE_INFO after reset");
    ring_access(RING_READ, PASS_COUNT_ADDRESS, '0, STATUS_DONE, '0, "PASS_COUNT after reset");

    // passes and checked turnarounds
    for (int p = 0; p < PASSES; p++) begin
      make_channel(p);
      turnaround();
      idle(1 + ((p % 3 == 0) ? 0 : $urandom_range(0, 3)));
      if (p == 3) begin
        fork
          replay_pass();
          ring_access(RING_READ, PASS_COUNT_ADDRESS, '0, STATUS_DONE, 64'(pass_count + 1), "PASS_COUNT during a pass");
        join
      end else begin
        replay_pass();
      end

      // first swap 6 cycles after the last word (the engine's limit), 8, or later
      case (p % 4)
        0: idle(5);
        2: idle(7);
        default: idle(7 + $urandom_range(0, 20));
      endcase
    end

    make_channel(PASSES - 1);
    turnaround();
    idle(4);

    ring_tests();
    ring_reset_test();

    // core reset alone
    idle(4);
    core_rst_n <= 1'b0;
    idle(40);
    ring_access(RING_READ, PASS_COUNT_ADDRESS, 64'h99, STATUS_NOT_READY, 64'h99, "read in core reset");

    core_rst_n <= 1'b1;
    model_dither = DITHER_SEED;
    result_known = 1'b0;
    pass_count = 0;
    idle(8);
    ring_access(RING_READ, PASS_COUNT_ADDRESS, '0, STATUS_DONE, '0, "PASS_COUNT after core reset");

    // dither restarted from its seed
    for (int p = 0; p < 2; p++) begin
      make_channel(p + 1);
      turnaround();
      idle(2);
      replay_pass();
      idle(8);
    end

    make_channel(0);
    turnaround();
    idle(4);
    ring_access(RING_READ, PASS_COUNT_ADDRESS, '0, STATUS_DONE, 64'(pass_count), "PASS_COUNT at the end");

    check(store_beats == (PASSES + 4) * (SUM_WORDS + 2), $sformatf("%0d store beats", store_beats));
    $display("corr_engine_unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "corr_engine unit test failed");
    end
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    $fatal(1, "corr_engine unit test timed out");
  end

endmodule
