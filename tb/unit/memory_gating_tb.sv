`timescale 1ns / 1ps

module memory_gating_tb;
  import mica_pkg::*;

  localparam int CYCLES = 120000;
  localparam int GATES = 18;
  localparam int RESET_CYCLES = 16;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  int cycle = 0;
  int errors = 0;
  longint checks = 0;
  int resets = 0;
  logic busy = 1'b0;

  // sum unit stimulus
  logic sum_reserved = 1'b0;
  logic [TAPS-1:0] turn_read = '0;
  logic [TAPS-1:0][7:0] turn_read_address = '0;
  logic [TAPS-1:0] turn_capture = '0;
  logic [TAPS-1:0] turn_write = '0;
  logic [TAPS-1:0][7:0] turn_write_address = '0;
  logic [TAPS-1:0][2:0] turn_engine = '0;
  logic [7:0][31:0] store_data = '0;
  logic loop_sum_request = 1'b0;
  logic [2:0] loop_sum_tap = '0;
  logic [6:0] loop_sum_channel = '0;
  logic loop_sum_antenna = 1'b0;
  logic ring_sum_request = 1'b0;
  logic [2:0] ring_sum_tap = '0;
  logic [6:0] ring_sum_channel = '0;
  logic ring_sum_antenna = 1'b0;

  // context unit stimulus
  logic context_reserved = 1'b0;
  logic new_read = 1'b0;
  logic [6:0] new_channel = '0;
  logic merge_read = 1'b0;
  logic merge_write = 1'b0;
  logic [6:0] merge_channel = '0;
  logic capture_carrier = 1'b0;
  logic [2:0] capture_engine = '0;
  logic stage_write = 1'b0;
  logic [6:0] stage_channel = '0;
  logic [1:0][63:0] stage_words = '0;
  logic loop_context_request = 1'b0;
  logic loop_context_write = 1'b0;
  logic [6:0] loop_context_channel = '0;
  logic [127:0] loop_context_write_data = '0;
  logic ring_context_request = 1'b0;
  logic ring_context_write = 1'b0;
  logic ring_context_word = 1'b0;
  logic [6:0] ring_context_channel = '0;
  logic [63:0] ring_context_write_data = '0;

  // code unit stimulus
  logic code_reserved = 1'b0;
  logic fetch = 1'b0;
  logic [5:0] fetch_select = '0;
  logic [11:0] fetch_index = '0;
  logic [11:0] fetch_length_m1 = 12'd1022;
  logic ring_code_request = 1'b0;
  logic ring_code_write = 1'b0;
  logic [1:0] ring_code_memory = '0;
  logic [7:0] ring_code_word = '0;
  logic [1:0] ring_code_quarter = '0;
  logic [63:0] ring_code_write_data = '0;

  // history unit stimulus
  logic loop_history_request = 1'b0;
  logic [10:0] loop_history_address = '0;
  logic [38:0] loop_history_data = '0;
  logic ring_history_request = 1'b0;
  logic [10:0] ring_history_address = '0;

  // outputs of both copies, 0 gated and 1 with every gate open
  logic [1:0][TAPS-1:0] sum_enable;
  logic [1:0][TAPS-1:0] sum_write;
  logic [1:0][TAPS-1:0][7:0] sum_address;
  logic [1:0][TAPS-1:0][63:0] sum_write_data;
  logic [1:0][TAPS-1:0][63:0] sum_read_data;
  logic [1:0] loop_sum_grant;
  logic [1:0] loop_sum_read_valid;
  logic [1:0][63:0] loop_sum_read_data;
  logic [1:0] ring_sum_grant;
  logic [1:0] ring_sum_read_valid;
  logic [1:0][63:0] ring_sum_read_data;

  logic [1:0][1:0] context_enable;
  logic [1:0][1:0] context_write;
  logic [1:0][6:0] context_address;
  logic [1:0][1:0][63:0] context_write_data;
  logic [1:0][1:0][63:0] context_read_data;
  logic [1:0] loop_context_grant;
  logic [1:0] loop_context_read_valid;
  logic [1:0][127:0] loop_context_read_data;
  logic [1:0] ring_context_grant;
  logic [1:0] ring_context_read_valid;
  logic [1:0][63:0] ring_context_read_data;

  logic [1:0][2:0] code_enable;
  logic [1:0][2:0] code_write;
  logic [1:0][7:0] code_address;
  logic [1:0][255:0] code_write_data;
  logic [1:0][2:0][255:0] code_read_data;
  logic [1:0][63:0] window;
  logic [1:0] ring_code_grant;
  logic [1:0] ring_code_read_valid;
  logic [1:0][63:0] ring_code_read_data;

  logic [1:0] history_enable;
  logic [1:0] history_write;
  logic [1:0][10:0] history_address;
  logic [1:0][38:0] history_write_data;
  logic [1:0][38:0] history_read_data;
  logic [1:0] loop_history_grant;
  logic [1:0] ring_history_grant;
  logic [1:0] ring_history_read_valid;
  logic [1:0][38:0] ring_history_read_data;

  // the wrappers' read registers as they were without a gate: the sum and
  // context ones take the macro output after each read, the code and history
  // ones in every cycle
  logic [1:0][TAPS-1:0][63:0] sum_shadow;
  logic [1:0][1:0][63:0] context_shadow;
  logic [1:0][2:0][255:0] code_shadow;
  logic [1:0][38:0] history_shadow;

  // copy 0 runs with its gates, copy 1 in test mode with every gate of the
  // units open, which clocks them as without the gates
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    localparam logic TEST_MODE = (copy == 1);

    sum_unit u_sums (
      .clock              (clock),
      .reset_n            (reset_n),
      .test_mode          (TEST_MODE),
      .ram_enable         (sum_enable[copy]),
      .ram_write          (sum_write[copy]),
      .ram_address        (sum_address[copy]),
      .ram_write_data     (sum_write_data[copy]),
      .ram_read_data      (sum_read_data[copy]),
      .reserved           (sum_reserved),
      .turn_read          (turn_read),
      .turn_read_address  (turn_read_address),
      .turn_capture       (turn_capture),
      .turn_write         (turn_write),
      .turn_write_address (turn_write_address),
      .turn_engine        (turn_engine),
      .store_data         (store_data),
      .loop_request       (loop_sum_request),
      .loop_tap           (loop_sum_tap),
      .loop_channel       (loop_sum_channel),
      .loop_antenna       (loop_sum_antenna),
      .loop_grant         (loop_sum_grant[copy]),
      .loop_read_valid    (loop_sum_read_valid[copy]),
      .loop_read_data     (loop_sum_read_data[copy]),
      .ring_request       (ring_sum_request),
      .ring_tap           (ring_sum_tap),
      .ring_channel       (ring_sum_channel),
      .ring_antenna       (ring_sum_antenna),
      .ring_grant         (ring_sum_grant[copy]),
      .ring_read_valid    (ring_sum_read_valid[copy]),
      .ring_read_data     (ring_sum_read_data[copy])
    );

    for (genvar k = 0; k < TAPS; k++) begin : g_sum
      sum_ram u_sum_ram (
        .clock      (clock),
        .reset_n    (reset_n),
        .test_mode  (1'b0),
        .enable     (sum_enable[copy][k]),
        .write      (sum_write[copy][k]),
        .address    (sum_address[copy][k]),
        .write_data (sum_write_data[copy][k]),
        .read_data  (sum_read_data[copy][k])
      );

      always @(posedge clock) begin
        if (u_sum_ram.read_done) begin
          sum_shadow[copy][k] <= u_sum_ram.macro_data;
        end
      end
    end

    context_unit u_context (
      .clock           (clock),
      .reset_n         (reset_n),
      .test_mode       (TEST_MODE),
      .ram_enable      (context_enable[copy]),
      .ram_write       (context_write[copy]),
      .ram_address     (context_address[copy]),
      .ram_write_data  (context_write_data[copy]),
      .ram_read_data   (context_read_data[copy]),
      .reserved        (context_reserved),
      .new_read        (new_read),
      .new_channel     (new_channel),
      .merge_read      (merge_read),
      .merge_write     (merge_write),
      .merge_channel   (merge_channel),
      .capture_carrier (capture_carrier),
      .capture_engine  (capture_engine),
      .store_data      (store_data),
      .stage_write     (stage_write),
      .stage_channel   (stage_channel),
      .stage_words     (stage_words),
      .loop_request    (loop_context_request),
      .loop_write      (loop_context_write),
      .loop_channel    (loop_context_channel),
      .loop_write_data (loop_context_write_data),
      .loop_grant      (loop_context_grant[copy]),
      .loop_read_valid (loop_context_read_valid[copy]),
      .loop_read_data  (loop_context_read_data[copy]),
      .ring_request    (ring_context_request),
      .ring_write      (ring_context_write),
      .ring_word       (ring_context_word),
      .ring_channel    (ring_context_channel),
      .ring_write_data (ring_context_write_data),
      .ring_grant      (ring_context_grant[copy]),
      .ring_read_valid (ring_context_read_valid[copy]),
      .ring_read_data  (ring_context_read_data[copy])
    );

    for (genvar w = 0; w < 2; w++) begin : g_context
      context_ram u_context_ram (
        .clock      (clock),
        .reset_n    (reset_n),
        .test_mode  (1'b0),
        .enable     (context_enable[copy][w]),
        .write      (context_write[copy][w]),
        .address    (context_address[copy]),
        .write_data (context_write_data[copy][w]),
        .read_data  (context_read_data[copy][w])
      );

      always @(posedge clock) begin
        if (u_context_ram.read_done) begin
          context_shadow[copy][w] <= u_context_ram.macro_data;
        end
      end
    end

    code_unit u_code (
      .clock           (clock),
      .reset_n         (reset_n),
      .test_mode       (TEST_MODE),
      .ram_enable      (code_enable[copy]),
      .ram_write       (code_write[copy]),
      .ram_address     (code_address[copy]),
      .ram_write_data  (code_write_data[copy]),
      .ram_read_data   (code_read_data[copy]),
      .reserved        (code_reserved),
      .fetch           (fetch),
      .fetch_select    (fetch_select),
      .fetch_index     (fetch_index),
      .fetch_length_m1 (fetch_length_m1),
      .window          (window[copy]),
      .ring_request    (ring_code_request),
      .ring_write      (ring_code_write),
      .ring_memory     (ring_code_memory),
      .ring_word       (ring_code_word),
      .ring_quarter    (ring_code_quarter),
      .ring_write_data (ring_code_write_data),
      .ring_grant      (ring_code_grant[copy]),
      .ring_read_valid (ring_code_read_valid[copy]),
      .ring_read_data  (ring_code_read_data[copy])
    );

    for (genvar m = 0; m < 3; m++) begin : g_code
      code_ram u_code_ram (
        .clock      (clock),
        .reset_n    (reset_n),
        .test_mode  (1'b0),
        .enable     (code_enable[copy][m]),
        .write      (code_write[copy][m]),
        .address    (code_address[copy]),
        .write_data (code_write_data[copy]),
        .read_data  (code_read_data[copy][m])
      );

      always @(posedge clock) begin
        code_shadow[copy][m] <= u_code_ram.macro_data;
      end
    end

    history_unit u_history (
      .clock           (clock),
      .reset_n         (reset_n),
      .test_mode       (TEST_MODE),
      .ram_enable      (history_enable[copy]),
      .ram_write       (history_write[copy]),
      .ram_address     (history_address[copy]),
      .ram_write_data  (history_write_data[copy]),
      .ram_read_data   (history_read_data[copy]),
      .loop_request    (loop_history_request),
      .loop_address    (loop_history_address),
      .loop_data       (loop_history_data),
      .loop_grant      (loop_history_grant[copy]),
      .ring_request    (ring_history_request),
      .ring_address    (ring_history_address),
      .ring_grant      (ring_history_grant[copy]),
      .ring_read_valid (ring_history_read_valid[copy]),
      .ring_read_data  (ring_history_read_data[copy])
    );

    history_ram u_history_ram (
      .clock      (clock),
      .reset_n    (reset_n),
      .test_mode  (1'b0),
      .enable     (history_enable[copy]),
      .write      (history_write[copy]),
      .address    (history_address[copy]),
      .write_data (history_write_data[copy]),
      .read_data  (history_read_data[copy])
    );

    always @(posedge clock) begin
      history_shadow[copy] <= u_history_ram.macro_data;
    end
  end

  always #0.5 clock = ~clock;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  // the gated copy's enables, in the order of the gate table
  logic [GATES-1:0] gate_enable;
  int closed [GATES];
  int opened [GATES];
  string gate_name [GATES];

  assign gate_enable[0] = g_copy[0].u_sums.access_enable;
  assign gate_enable[1] = g_copy[0].g_sum[0].u_sum_ram.read_enable;
  assign gate_enable[2] = g_copy[0].g_sum[1].u_sum_ram.read_enable;
  assign gate_enable[3] = g_copy[0].g_sum[2].u_sum_ram.read_enable;
  assign gate_enable[4] = g_copy[0].g_sum[3].u_sum_ram.read_enable;
  assign gate_enable[5] = g_copy[0].g_sum[4].u_sum_ram.read_enable;
  assign gate_enable[6] = g_copy[0].g_sum[5].u_sum_ram.read_enable;
  assign gate_enable[7] = g_copy[0].g_sum[6].u_sum_ram.read_enable;
  assign gate_enable[8] = g_copy[0].u_code.window_enable;
  assign gate_enable[9] = g_copy[0].u_code.quarter_enable;
  assign gate_enable[10] = g_copy[0].g_code[0].u_code_ram.read_enable;
  assign gate_enable[11] = g_copy[0].g_code[1].u_code_ram.read_enable;
  assign gate_enable[12] = g_copy[0].g_code[2].u_code_ram.read_enable;
  assign gate_enable[13] = g_copy[0].u_context.access_enable;
  assign gate_enable[14] = g_copy[0].g_context[0].u_context_ram.read_enable;
  assign gate_enable[15] = g_copy[0].g_context[1].u_context_ram.read_enable;
  assign gate_enable[16] = g_copy[0].u_history.access_enable;
  assign gate_enable[17] = g_copy[0].u_history_ram.read_enable;

  initial begin
    gate_name = '{"u_sums.u_access_gate", "g_sum[0] u_read_gate", "g_sum[1] u_read_gate", "g_sum[2] u_read_gate",
                  "g_sum[3] u_read_gate", "g_sum[4] u_read_gate", "g_sum[5] u_read_gate", "g_sum[6] u_read_gate",
                  "u_code.u_window_gate", "u_code.u_ring_gate", "u_code_ram0.u_read_gate", "u_code_ram1.u_read_gate",
                  "u_code_ram2.u_read_gate", "u_context.u_access_gate", "u_context_ram0.u_read_gate",
                  "u_context_ram1.u_read_gate", "u_history.u_access_gate", "u_history_ram.u_read_gate"};
    foreach (closed[g]) begin
      closed[g] = 0;
      opened[g] = 0;
    end
  end

  task automatic compare(input string name, input logic [1023:0] gated, input logic [1023:0] open);
    checks++;
    if (gated !== open) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d %s: gated %0h, open %0h", cycle, name, gated, open);
      end
    end
  endtask

  // registers whose enable covers every load are compared in every cycle
  task automatic compare_exact();
    compare("sum ram_enable", 1024'(sum_enable[0]), 1024'(sum_enable[1]));
    compare("sum ram_write", 1024'(sum_write[0]), 1024'(sum_write[1]));
    compare("sum ram_write_data", 1024'(sum_write_data[0]), 1024'(sum_write_data[1]));
    compare("sum ring_tap_latched", 1024'(g_copy[0].u_sums.ring_tap_latched), 1024'(g_copy[1].u_sums.ring_tap_latched));
    compare("sum grants", 1024'({loop_sum_grant[0], ring_sum_grant[0]}), 1024'({loop_sum_grant[1], ring_sum_grant[1]}));
    compare("sum read valids", 1024'({loop_sum_read_valid[0], ring_sum_read_valid[0]}), 1024'({loop_sum_read_valid[1], ring_sum_read_valid[1]}));
    compare("sum read_data", 1024'(sum_read_data[0]), 1024'(sum_read_data[1]));
    for (int c = 0; c < 2; c++) begin
      compare($sformatf("copy %0d sum read_data against the ungated register", c), 1024'(sum_read_data[c]), 1024'(sum_shadow[c]));
      compare($sformatf("copy %0d context read_data against the ungated register", c), 1024'(context_read_data[c]), 1024'(context_shadow[c]));
      for (int m = 0; m < 3; m++) begin
        compare($sformatf("copy %0d code read_data[%0d] against the ungated register", c, m), 1024'(code_read_data[c][m]), 1024'(code_shadow[c][m]));
      end
      compare($sformatf("copy %0d history read_data against the ungated register", c), 1024'(history_read_data[c]), 1024'(history_shadow[c]));
    end

    compare("context ram_enable", 1024'(context_enable[0]), 1024'(context_enable[1]));
    compare("context ram_write", 1024'(context_write[0]), 1024'(context_write[1]));
    compare("context carrier_phase", 1024'(g_copy[0].u_context.carrier_phase), 1024'(g_copy[1].u_context.carrier_phase));
    compare("context ring_word_latched", 1024'(g_copy[0].u_context.ring_word_latched), 1024'(g_copy[1].u_context.ring_word_latched));
    compare("context grants", 1024'({loop_context_grant[0], ring_context_grant[0]}), 1024'({loop_context_grant[1], ring_context_grant[1]}));
    compare("context read valids", 1024'({loop_context_read_valid[0], ring_context_read_valid[0]}), 1024'({loop_context_read_valid[1], ring_context_read_valid[1]}));
    compare("context read_data", 1024'(context_read_data[0]), 1024'(context_read_data[1]));

    compare("code ram_enable", 1024'(code_enable[0]), 1024'(code_enable[1]));
    compare("code read_data", 1024'(code_read_data[0]), 1024'(code_read_data[1]));
    compare("code ram_write", 1024'(code_write[0]), 1024'(code_write[1]));
    compare("code start", 1024'({g_copy[0].u_code.start, g_copy[0].u_code.start_length, g_copy[0].u_code.start_last_word, g_copy[0].u_code.start_select}),
            1024'({g_copy[1].u_code.start, g_copy[1].u_code.start_length, g_copy[1].u_code.start_last_word, g_copy[1].u_code.start_select}));
    compare("code plan", 1024'({g_copy[0].u_code.plan_select, g_copy[0].u_code.plan_word, g_copy[0].u_code.plan_offset, g_copy[0].u_code.plan_distance, g_copy[0].u_code.plan_next, g_copy[0].u_code.plan_wrap}),
            1024'({g_copy[1].u_code.plan_select, g_copy[1].u_code.plan_word, g_copy[1].u_code.plan_offset, g_copy[1].u_code.plan_distance, g_copy[1].u_code.plan_next, g_copy[1].u_code.plan_wrap}));
    compare("code data stages", 1024'({g_copy[0].u_code.data_offset, g_copy[0].u_code.data_distance, g_copy[0].u_code.data_wrap}),
            1024'({g_copy[1].u_code.data_offset, g_copy[1].u_code.data_distance, g_copy[1].u_code.data_wrap}));
    compare("code flags", 1024'({g_copy[0].u_code.start_valid, g_copy[0].u_code.plan_valid, g_copy[0].u_code.read_step, g_copy[0].u_code.data_valid}),
            1024'({g_copy[1].u_code.start_valid, g_copy[1].u_code.plan_valid, g_copy[1].u_code.read_step, g_copy[1].u_code.data_valid}));
    compare("code segment", 1024'(g_copy[0].u_code.segment), 1024'(g_copy[1].u_code.segment));
    compare("code window", 1024'(window[0]), 1024'(window[1]));
    compare("code held", 1024'(g_copy[0].u_code.held), 1024'(g_copy[1].u_code.held));
    compare("code ring_quarter_latched", 1024'(g_copy[0].u_code.ring_quarter_latched), 1024'(g_copy[1].u_code.ring_quarter_latched));
    compare("code ring", 1024'({ring_code_grant[0], ring_code_read_valid[0]}), 1024'({ring_code_grant[1], ring_code_read_valid[1]}));

    compare("history ram_enable", 1024'({history_enable[0], history_write[0]}), 1024'({history_enable[1], history_write[1]}));
    compare("history read_data", 1024'(history_read_data[0]), 1024'(history_read_data[1]));
    compare("history ring", 1024'({loop_history_grant[0], ring_history_grant[0], ring_history_read_valid[0]}),
            1024'({loop_history_grant[1], ring_history_grant[1], ring_history_read_valid[1]}));
  endtask

  // pipeline registers and the code and history read registers are compared
  // only in the cycles that read them
  task automatic compare_read();
    for (int k = 0; k < TAPS; k++) begin
      if (sum_enable[0][k]) begin
        compare($sformatf("sum ram_address[%0d]", k), 1024'(sum_address[0][k]), 1024'(sum_address[1][k]));
      end
    end
    if (loop_sum_read_valid[0]) begin
      compare("sum loop_tap_delay[2]", 1024'(g_copy[0].u_sums.loop_tap_delay[2]), 1024'(g_copy[1].u_sums.loop_tap_delay[2]));
      compare("sum loop_read_data", 1024'(loop_sum_read_data[0]), 1024'(loop_sum_read_data[1]));
    end
    if (ring_sum_read_valid[0]) begin
      compare("sum ring_read_data", 1024'(ring_sum_read_data[0]), 1024'(ring_sum_read_data[1]));
    end

    if (|context_enable[0]) begin
      compare("context ram_address", 1024'(context_address[0]), 1024'(context_address[1]));
    end
    for (int w = 0; w < 2; w++) begin
      if (context_enable[0][w] & context_write[0][w]) begin
        compare($sformatf("context ram_write_data[%0d]", w), 1024'(context_write_data[0][w]), 1024'(context_write_data[1][w]));
      end
    end
    if (loop_context_read_valid[0]) begin
      compare("context loop_read_data", 1024'(loop_context_read_data[0]), 1024'(loop_context_read_data[1]));
    end
    if (ring_context_read_valid[0]) begin
      compare("context ring_read_data", 1024'(ring_context_read_data[0]), 1024'(ring_context_read_data[1]));
    end

    if (|code_enable[0]) begin
      compare("code ram_address", 1024'(code_address[0]), 1024'(code_address[1]));
    end
    if (|code_write[0]) begin
      compare("code ram_write_data", 1024'(code_write_data[0]), 1024'(code_write_data[1]));
    end
    if (g_copy[0].u_code.read_step[1] | (|g_copy[0].u_code.data_valid) | ring_code_read_valid[0]) begin
      compare("code read_memory[2]", 1024'(g_copy[0].u_code.read_memory[2]), 1024'(g_copy[1].u_code.read_memory[2]));
      compare("code word", 1024'(g_copy[0].u_code.code_word), 1024'(g_copy[1].u_code.code_word));
    end
    if (ring_code_read_valid[0]) begin
      compare("code ring_read_data", 1024'(ring_code_read_data[0]), 1024'(ring_code_read_data[1]));
    end

    if (history_enable[0]) begin
      compare("history ram_address", 1024'(history_address[0]), 1024'(history_address[1]));
    end
    if (history_enable[0] & history_write[0]) begin
      compare("history ram_write_data", 1024'(history_write_data[0]), 1024'(history_write_data[1]));
    end
    if (ring_history_read_valid[0]) begin
      compare("history ring_read_data", 1024'(ring_history_read_data[0]), 1024'(ring_history_read_data[1]));
    end
  endtask

  function automatic bit chance(input int one_in);
    return $urandom_range(one_in - 1) == 0;
  endfunction

  // requests stay up until their grant, as the loop processor and the
  // register block hold them; their fields change only while no request is up
  task automatic drive();
    logic [11:0] lengths [3];
    lengths = '{12'd1022, 12'd2045, 12'd4091};

    if (chance(300)) begin
      busy = ~busy;
    end

    for (int k = 0; k < TAPS; k++) begin
      turn_read[k] = busy & chance(3);
      turn_capture[k] = busy & chance(3);
      turn_write[k] = busy & chance(3);
      turn_read_address[k] = 8'($urandom);
      turn_write_address[k] = 8'($urandom);
      turn_engine[k] = 3'($urandom);
    end
    for (int e = 0; e < 8; e++) begin
      store_data[e] = $urandom;
    end
    sum_reserved = busy & chance(6);

    new_read = busy & chance(6);
    merge_read = busy & chance(6);
    merge_write = busy & chance(6);
    capture_carrier = busy & chance(5);
    stage_write = busy & chance(40);
    new_channel = 7'($urandom);
    merge_channel = 7'($urandom);
    capture_engine = 3'($urandom);
    stage_channel = 7'($urandom);
    stage_words = {$urandom, $urandom, $urandom, $urandom};
    context_reserved = busy & chance(6);

    fetch = busy & chance(4);
    fetch_select = {2'($urandom_range(2)), 4'($urandom)};
    fetch_length_m1 = lengths[$urandom_range(2)];
    fetch_index = 12'($urandom_range(int'(fetch_length_m1)));
    code_reserved = busy & chance(6);

    if (loop_sum_request & loop_sum_grant[0]) begin
      loop_sum_request = chance(2);
      loop_sum_tap = 3'($urandom_range(TAPS - 1));
      loop_sum_antenna = 1'($urandom);
    end else if (!loop_sum_request) begin
      loop_sum_request = chance(30);
      loop_sum_tap = 3'($urandom_range(TAPS - 1));
      loop_sum_channel = 7'($urandom);
      loop_sum_antenna = 1'($urandom);
    end

    if (loop_context_request & loop_context_grant[0]) begin
      loop_context_request = chance(2);
      loop_context_write = 1'($urandom);
      loop_context_write_data = {$urandom, $urandom, $urandom, $urandom};
    end else if (!loop_context_request) begin
      loop_context_request = chance(30);
      loop_context_write = 1'($urandom);
      loop_context_channel = 7'($urandom);
      loop_context_write_data = {$urandom, $urandom, $urandom, $urandom};
    end

    if (loop_history_request & loop_history_grant[0]) begin
      loop_history_request = 1'b0;
    end else if (!loop_history_request) begin
      loop_history_request = chance(40);
      loop_history_address = 11'($urandom);
      loop_history_data = {7'($urandom), $urandom};
    end

    if (ring_sum_request & ring_sum_grant[0]) begin
      ring_sum_request = 1'b0;
    end else if (!ring_sum_request) begin
      ring_sum_request = chance(60);
      ring_sum_tap = 3'($urandom_range(TAPS - 1));
      ring_sum_channel = 7'($urandom);
      ring_sum_antenna = 1'($urandom);
    end

    if (ring_context_request & ring_context_grant[0]) begin
      ring_context_request = 1'b0;
    end else if (!ring_context_request) begin
      ring_context_request = chance(60);
      ring_context_write = 1'($urandom);
      ring_context_word = 1'($urandom);
      ring_context_channel = 7'($urandom);
      ring_context_write_data = {$urandom, $urandom};
    end

    if (ring_code_request & ring_code_grant[0]) begin
      ring_code_request = 1'b0;
    end else if (!ring_code_request) begin
      ring_code_request = chance(60);
      ring_code_write = 1'($urandom);
      ring_code_memory = 2'($urandom_range(2));
      ring_code_word = 8'($urandom);
      ring_code_quarter = 2'($urandom);
      ring_code_write_data = {$urandom, $urandom};
    end

    if (ring_history_request & ring_history_grant[0]) begin
      ring_history_request = 1'b0;
    end else if (!ring_history_request) begin
      ring_history_request = chance(60);
      ring_history_address = 11'($urandom);
    end
  endtask

  // compare, check that a core reset opens every gate, count the cycles in
  // which each gate is closed, then drive the next cycle
  always @(negedge clock) begin
    compare_exact();
    compare_read();
    if (!reset_n && (gate_enable !== '1)) begin
      errors++;
      $display("ERROR cycle %0d: gates %b closed in a core reset", cycle, ~gate_enable);
    end
    if (reset_n) begin
      for (int g = 0; g < GATES; g++) begin
        if (gate_enable[g]) begin
          opened[g]++;
        end else begin
          closed[g]++;
        end
      end
    end
    drive();
  end

  // core resets in mid-traffic
  initial begin
    repeat (RESET_CYCLES + 4) @(negedge clock);
    reset_n = 1'b1;
    while (cycle < CYCLES) begin
      @(negedge clock);
      if (chance(15000) || (cycle == CYCLES / 2)) begin
        reset_n = 1'b0;
        resets++;
        repeat (RESET_CYCLES) @(negedge clock);
        reset_n = 1'b1;
      end
    end

    for (int g = 0; g < GATES; g++) begin
      if ((closed[g] == 0) || (opened[g] == 0)) begin
        errors++;
        $display("ERROR %s open in %0d cycles and closed in %0d", gate_name[g], opened[g], closed[g]);
      end
    end
    $display("memory gating: %0d cycles, %0d core resets, %0d compares", cycle, resets, checks);
    for (int g = 0; g < GATES; g++) begin
      $display("- %s closed in %0d of %0d cycles out of reset", gate_name[g], closed[g], opened[g] + closed[g]);
    end
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $error("memory gating test failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
