`timescale 1ns / 1ps

module code_window_tb;

  localparam int FETCH_LATENCY = 7;
  localparam int CODES = 48;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic [2:0] ram_enable;
  logic [2:0] ram_write;
  logic [7:0] ram_address;
  logic [255:0] ram_write_data;
  logic [2:0][255:0] ram_read_data;
  logic reserved = 1'b0;
  logic fetch = 1'b0;
  logic [5:0] fetch_select = '0;
  logic [11:0] fetch_index = '0;
  logic [11:0] fetch_length_m1 = '0;
  logic [63:0] window;
  logic ring_request = 1'b0;
  logic ring_write = 1'b0;
  logic [1:0] ring_memory = '0;
  logic [7:0] ring_word = '0;
  logic [1:0] ring_quarter = '0;
  logic [63:0] ring_write_data = '0;
  logic ring_grant;
  logic ring_read_valid;
  logic [63:0] ring_read_data;

  // reference codes, 4096 chips each, chip bit 1 meaning -1
  logic [4095:0] codes [CODES];

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int expected_cycle [$];
  logic [63:0] expected_window [$];
  string expected_case [$];

  code_unit dut (
    .clock           (clock),
    .reset_n         (reset_n),
    .test_mode       (1'b0),
    .ram_enable      (ram_enable),
    .ram_write       (ram_write),
    .ram_address     (ram_address),
    .ram_write_data  (ram_write_data),
    .ram_read_data   (ram_read_data),
    .reserved        (reserved),
    .fetch           (fetch),
    .fetch_select    (fetch_select),
    .fetch_index     (fetch_index),
    .fetch_length_m1 (fetch_length_m1),
    .window          (window),
    .ring_request    (ring_request),
    .ring_write      (ring_write),
    .ring_memory     (ring_memory),
    .ring_word       (ring_word),
    .ring_quarter    (ring_quarter),
    .ring_write_data (ring_write_data),
    .ring_grant      (ring_grant),
    .ring_read_valid (ring_read_valid),
    .ring_read_data  (ring_read_data)
  );

  for (genvar m = 0; m < 3; m++) begin : g_ram
    code_ram u_code_ram (
      .clock      (clock),
      .reset_n    (reset_n),
      .test_mode  (1'b0),
      .enable     (ram_enable[m]),
      .write      (ram_write[m]),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (ram_read_data[m])
    );
  end

  always #0.5 clock = ~clock;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  function automatic logic [63:0] reference(input int code, input int index, input int length);
    int start;
    logic [63:0] chips;
    start = index - 4;
    if (start < 0) begin
      start = start + length;
    end
    for (int j = 0; j < 64; j++) begin
      chips[j] = codes[code][(start + j) % length];
    end
    return chips;
  endfunction

  // ring access through the code unit, one at a time
  task automatic ring_access(input logic write, input int memory, input int word, input int quarter, input logic [63:0] data, output logic [63:0] read);
    @(negedge clock);
    ring_request = 1'b1;
    ring_write = write;
    ring_memory = 2'(memory);
    ring_word = 8'(word);
    ring_quarter = 2'(quarter);
    ring_write_data = data;
    do begin
      @(posedge clock);
    end while (!ring_grant);
    @(negedge clock);
    ring_request = 1'b0;
    read = '0;
    if (!write) begin
      while (!ring_read_valid) begin
        @(negedge clock);
      end
      read = ring_read_data;
    end
  endtask

  // one window fetch; the window is checked FETCH_LATENCY cycles later
  task automatic issue(input int code, input int index, input int length, input string name);
    @(negedge clock);
    fetch = 1'b1;
    fetch_select = 6'(code);
    fetch_index = 12'(index);
    fetch_length_m1 = 12'(length - 1);
    expected_cycle.push_back(cycle + FETCH_LATENCY);
    expected_window.push_back(reference(code, index, length));
    expected_case.push_back($sformatf("%s code %0d index %0d length %0d", name, code, index, length));
    @(negedge clock);
    fetch = 1'b0;
    repeat (2) @(negedge clock);
  endtask

  always @(negedge clock) begin
    if ((expected_cycle.size() > 0) && (expected_cycle[0] == cycle)) begin
      checks++;
      if (window !== expected_window[0]) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR %s: window %016h, expected %016h", expected_case[0], window, expected_window[0]);
        end
      end
      void'(expected_cycle.pop_front());
      void'(expected_window.pop_front());
      expected_case.pop_front();
    end
  end

  // no ring access while the turnaround holds the memories
  always @(posedge clock) begin
    if (reset_n && ring_grant && dut.turn_access) begin
      errors++;
      $display("ERROR ring granted during a window fetch at cycle %0d", cycle);
    end
  end

  task automatic sweep(input int length, input int code);
    int points [$];
    points = '{0, 1, 2, 3, 4, 5, 63, 64, 67, 68, 195, 196, 197, 255, 259, 260, 261, 451, 452, 453};
    for (int w = 1; w * 256 < length; w++) begin
      points.push_back(w * 256 + 4);
      points.push_back(w * 256 + 195);
      points.push_back(w * 256 + 196);
      points.push_back(w * 256 + 197);
    end
    for (int back = 1; back <= 70; back++) begin
      points.push_back(length - back);
    end
    for (int n = 0; n < 40; n++) begin
      points.push_back($urandom_range(length - 1));
    end
    foreach (points[i]) begin
      if ((points[i] >= 0) && (points[i] < length)) begin
        issue(code, points[i], length, $sformatf("length %0d", length));
      end
    end
  endtask

  initial begin
    logic [63:0] read;
    int lengths [4];
    lengths = '{1023, 2046, 4092, 530};

    for (int n = 0; n < CODES; n++) begin
      for (int i = 0; i < 128; i++) begin
        codes[n][32 * i +: 32] = $urandom;
      end
    end

    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (2) @(negedge clock);

    // codes enter through the ring, quarters 0 to 2 held until quarter 3
    for (int n = 0; n < CODES; n++) begin
      for (int w = 0; w < 16; w++) begin
        for (int q = 0; q < 4; q++) begin
          ring_access(1'b1, n / 16, 16 * (n % 16) + w, q, codes[n][256 * w + 64 * q +: 64], read);
        end
      end
    end

    // read back a few quarters
    for (int n = 0; n < CODES; n += 7) begin
      for (int q = 0; q < 4; q++) begin
        ring_access(1'b0, n / 16, 16 * (n % 16) + 5, q, '0, read);
        checks++;
        if (read !== codes[n][256 * 5 + 64 * q +: 64]) begin
          errors++;
          $display("ERROR ring read code %0d word 5 quarter %0d: %016h, expected %016h", n, q, read, codes[n][256 * 5 + 64 * q +: 64]);
        end
      end
    end

    // fetches four cycles apart, as in a turnaround, with the ring waiting
    fork
      begin
        @(negedge clock);
        reserved = 1'b1;
        for (int l = 0; l < 4; l++) begin
          sweep(lengths[l], (l == 3) ? 21 : 16 * l + $urandom_range(15));
          sweep(lengths[l], 16 * (l % 3) + $urandom_range(15));
        end
        repeat (FETCH_LATENCY + 2) @(negedge clock);
        reserved = 1'b0;
      end
      begin
        repeat (10) @(negedge clock);
        ring_access(1'b0, 1, 17, 2, '0, read);
        checks++;
        if (read !== codes[17][256 * 1 + 64 * 2 +: 64]) begin
          errors++;
          $display("ERROR ring read after the fetches: %016h", read);
        end
      end
    join

    repeat (12) @(negedge clock);
    if (expected_cycle.size() != 0) begin
      errors++;
      $display("ERROR %0d windows never checked", expected_cycle.size());
    end
    $display("code window: %0d checks", checks);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $error("code window test failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
