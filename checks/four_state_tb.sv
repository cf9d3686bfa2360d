module four_state_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam real HI_HALF = 0.4073;
  localparam real LO_HALF = 1.2219;
  localparam real ADC_WIDE_PERIOD = 8.146;
  localparam real ADC_NARROW_PERIOD = 24.438;
  localparam real RING_PERIOD = 20.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int RELEASE_RING_CYCLES = 8;
  localparam int CONVERTER_RESET_RING_CYCLES = 16;
  localparam int RING_TIMEOUT_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;
  localparam int SWITCH_POLL_LIMIT = 60;
  localparam int WIDE_EPOCH_POLL_LIMIT = 60;
  localparam int NARROW_EPOCH_POLL_LIMIT = 120;
  localparam int WIDE_PULSE_SAMPLES = 8;
  localparam int NARROW_PULSE_SAMPLES = 24;
  localparam realtime TIMEOUT = 200000.0;

  // top registers
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] EPOCH_CHUNKS = 16'h0003;
  localparam logic [15:0] EPOCH_COUNT = 16'h0004;
  localparam logic [15:0] GAP = 16'h0007;
  localparam logic [15:0] CARRIER_GAIN = 16'h0008;
  localparam logic [15:0] CODE_GAIN = 16'h0009;
  localparam logic [15:0] CLOCK_GAIN = 16'h000a;
  localparam logic [15:0] CLOCK_MEAS = 16'h000b;
  localparam logic [15:0] CLOCK_STATE = 16'h000c;
  localparam logic [15:0] TIME_SET = 16'h000e;
  localparam logic [15:0] TIME_NOW = 16'h0010;
  localparam logic [15:0] SIGNAL_A0 = 16'h0020;
  localparam logic [15:0] SIGNAL_B0 = 16'h0021;
  localparam logic [15:0] CONTEXT0 = 16'h1000;
  localparam logic [15:0] HISTORY0 = 16'h2000;
  localparam logic [15:0] CODE0 = 16'h4000;

  // engine registers
  localparam logic [15:0] ENGINE_INFO = 16'h0000;
  localparam logic [15:0] PASS_COUNT = 16'h0001;

  localparam logic [63:0] ID_VALUE = 64'h4d49434142420104;
  localparam logic [63:0] ENGINE_INFO_VALUE = 64'h7;

  // CONTROL words
  localparam logic [63:0] CONTROL_NARROW_ONLY = 64'h22;
  localparam logic [63:0] CONTROL_WIDE_RUN = 64'h3d;
  localparam logic [63:0] CONTROL_NARROW_RUN = 64'h3f;
  localparam logic [63:0] CONTROL_WIDE_STOPPED = 64'h3c;

  // STATUS bits 0 to 2 and the sticky flags
  localparam logic [63:0] STATUS_MASK = 64'h707;
  localparam logic [63:0] STATUS_MODE_MASK = 64'h6;

  // a pps_out pulse 119 ns after each write of the time
  localparam logic [63:0] FIRST_TIME = 64'h0000_0005_ffff_fe00;
  localparam logic [63:0] SECOND_TIME = 64'h0000_0006_ffff_fe00;
  localparam logic [63:0] SECONDS_MASK = 64'hffff_ffff_0000_0000;

  // one chunk an epoch in both modes
  localparam logic [63:0] EPOCH_CHUNKS_VALUE = 64'h0101;

  // channel 0 on signal type 0 and code 0, with its window in word 0 of code memory 0
  localparam logic [63:0] SIGNAL_A_VALUE = 64'h0222_2222_0eee_eeef;
  localparam logic [63:0] SIGNAL_B_VALUE = 64'h0000_082a_8e4c_03fe;
  localparam logic [63:0] CONTEXT_WORD0 = 64'h4010_0000_1234_5678;
  localparam logic [63:0] CONTEXT_WORD1 = 64'h0000_0400_0640_0000;
  localparam logic [63:0] WORD0_KEPT = 64'h4000_0000_0000_0000;
  localparam logic [63:0] WORD1_KEPT = 64'hbfff_ffff_0000_0000;
  localparam logic [63:0] CODE_QUARTERS[4] = '{
    64'h6a3c_91e7_0b5d_f248, 64'hc1f0_5a96_3e27_8d4b, 64'h9e24_b7c3_51a8_0f6d, 64'h37d5_e80a_c96b_142f
  };

  // loop gains and one bias measurement, so that each epoch end steps the timescale
  localparam logic [63:0] CARRIER_GAIN_VALUE = 64'h005b_1fbb;
  localparam logic [63:0] CODE_GAIN_VALUE = 64'h0400;
  localparam logic [63:0] CLOCK_GAIN_VALUE = 64'h1000_4000;
  localparam logic [63:0] CLOCK_MEAS_VALUE = 64'h1000;
  localparam logic [63:0] CLOCK_STATE_FIRST = 64'h0000_0100_0000_0400;
  localparam logic [63:0] CLOCK_STATE_LATER = 64'h0000_0100_0000_0100;

  logic pll_hi = 0;
  logic pll_lo = 0;
  logic adc_clk = 0;
  logic [15:0] adc_data = '0;
  logic ring_clk = 0;
  logic ring_in_valid = 0;
  logic [15:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire pps_out;
  wire [63:0] time_out;
  logic core_rst_n = 0;
  logic adc_rst_n = 0;
  logic ring_rst_n = 0;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  mica_bb dut (
    .pll_hi(pll_hi),
    .pll_lo(pll_lo),
    .adc_clk(adc_clk),
    .adc_data(adc_data),
    .ring_clk(ring_clk),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .pps_out(pps_out),
    .time_out(time_out),
    .core_rst_n(core_rst_n),
    .adc_rst_n(adc_rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string level = "rtl";
  string order = "core";
  string start = "wide";
  real lo_phase = 0.9;
  int tail_cycles = 1500;

  // clocks, each from time 0
  bit adc_narrow = 0;

  initial forever begin
    #(HI_HALF);
    pll_hi = 1;
    #(HI_HALF);
    pll_hi = 0;
  end

  initial begin
    #(lo_phase);
    forever begin
      pll_lo = 1;
      #(LO_HALF);
      pll_lo = 0;
      #(LO_HALF);
    end
  end

  initial begin
    #(5.0);
    forever begin
      ring_clk = 1;
      #(RING_PERIOD / 2.0);
      ring_clk = 0;
      #(RING_PERIOD / 2.0);
    end
  end

  // converter samples from a 16-bit LFSR, changed 1.5 ns after each edge
  initial begin
    real half;
    #(3.3);
    forever begin
      half = (adc_narrow ? ADC_NARROW_PERIOD : ADC_WIDE_PERIOD) / 2.0;
      adc_clk = 1;
      #(1.5);
      adc_data = {adc_data[14:0], adc_data[15] ^ adc_data[13] ^ adc_data[12] ^ adc_data[10] ^ (adc_data == 16'd0)};
      #(half - 1.5);
      adc_clk = 0;
      #(half);
    end
  end

  // sampling at every falling edge of pll_hi, the middle of each wide-mode core cycle
  bit checking = 0;
  bit narrow_mode = 0;
  bit epoch_seen = 0;
  realtime window_start = 0;
  int samples = 0;
  int narrow_samples = 0;
  int epoch_samples = 0;
  int valid_samples = 0;
  int unknown_pps = 0;
  int unknown_ring_valid = 0;
  int unknown_time = 0;
  int unknown_ring_data = 0;
  realtime first_unknown[string];
  int reports = 0;
  realtime last_unknown_pps = -1.0;
  realtime last_unknown_ring_valid = -1.0;
  realtime last_unknown_time = -1.0;
  int wide_pulses = 0;
  int narrow_pulses = 0;
  int bad_pulses = 0;
  int pulse_samples = 0;
  bit pulse_narrow = 0;
  logic pps_previous = 1'b0;

  function automatic void report_unknown(string name, logic [63:0] value);
    reports++;
    if (!first_unknown.exists(name))
      first_unknown[name] = $realtime;
    if (reports <= REPORT_LIMIT)
      $display("unknown %s at %0.3f ns, sample %0d: %h", name, $realtime, samples, value);
    if (reports == REPORT_LIMIT)
      $display("further unknown samples are counted but not printed");
  endfunction

  always @(negedge pll_hi) begin
    if (!checking) begin
      if ($isunknown(pps_out))
        last_unknown_pps = $realtime;
      if ($isunknown(ring_out_valid))
        last_unknown_ring_valid = $realtime;
      if ($isunknown(time_out))
        last_unknown_time = $realtime;
    end else begin
      samples++;
      if (narrow_mode)
        narrow_samples++;
      if (epoch_seen)
        epoch_samples++;
      if ($isunknown(pps_out)) begin
        unknown_pps++;
        report_unknown("pps_out", {63'd0, pps_out});
      end
      if ($isunknown(ring_out_valid)) begin
        unknown_ring_valid++;
        report_unknown("ring_out_valid", {63'd0, ring_out_valid});
      end
      if ($isunknown(time_out)) begin
        unknown_time++;
        report_unknown("time_out", time_out);
      end
      if (ring_out_valid === 1'b1) begin
        valid_samples++;
        if ($isunknown(ring_out_data)) begin
          unknown_ring_data++;
          report_unknown("ring_out_data", {48'd0, ring_out_data});
        end
      end

      // the strobe lasts eight core cycles of the mode it rose in
      if (pps_out === 1'b1 && pps_previous === 1'b0) begin
        pulse_samples = 0;
        pulse_narrow = narrow_mode;
        if (narrow_mode)
          narrow_pulses++;
        else
          wide_pulses++;
      end
      if (pps_out === 1'b1)
        pulse_samples++;
      if (pps_out === 1'b0 && pps_previous === 1'b1
          && pulse_samples != (pulse_narrow ? NARROW_PULSE_SAMPLES : WIDE_PULSE_SAMPLES))
        bad_pulses++;
      pps_previous = pps_out;
    end
  end

  // ring host
  int errors = 0;
  int accesses = 0;
  int accesses_matched = 0;
  logic [7:0] next_tag = 8'h40;
  logic [15:0] packet[6];
  int packet_length = 0;
  bit response_ready = 0;
  logic [15:0] response[6];

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (packet_length < 6)
        packet[packet_length] = ring_out_data;
      packet_length++;
      if (packet_length == 6) begin
        response = packet;
        response_ready = 1;
      end
    end else begin
      packet_length = 0;
    end
  end

  task automatic ring_access(input int hop, input bit write, input logic [15:0] address, input logic [63:0] data,
                             input logic [1:0] status, output bit answered, output logic [63:0] read_data);
    logic [15:0] flits[6];
    int waited;

    next_tag++;
    flits[0] = {hop[3:0], write ? 2'd1 : 2'd0, 2'd0, next_tag};
    flits[1] = address;
    flits[2] = data[63:48];
    flits[3] = data[47:32];
    flits[4] = data[31:16];
    flits[5] = data[15:0];
    response_ready = 0;
    for (int i = 0; i < 6; i++) begin
      if (i > 0)
        @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data = flits[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = '0;

    waited = 0;
    while (!response_ready && waited < RING_TIMEOUT_CYCLES) begin
      @(negedge ring_clk);
      waited++;
    end
    answered = response_ready
               && response[0] === {4'd0, 2'd2, status, next_tag} && response[1] === address;
    read_data = {response[2], response[3], response[4], response[5]};
    @(negedge ring_clk);
  endtask

  // after a failed access or an unknown output the rest of the traffic is skipped, to keep a failing run short
  function automatic bit stopped();
    return errors > 0 || reports > 0;
  endfunction

  task automatic expect_status(input int hop, input bit write, input logic [15:0] address, input logic [63:0] data,
                               input logic [1:0] status, input logic [63:0] expected, input logic [63:0] mask);
    bit answered;
    logic [63:0] read_data;
    string name;

    if (stopped())
      return;
    name = $sformatf("%s of %04h at hop %0d", write ? "write" : "read", address, hop);
    accesses++;
    ring_access(hop, write, address, data, status, answered, read_data);
    $display("%0.3f ns: %s gave %h", $realtime, name, read_data);
    if (!answered)
      fail($sformatf("no response with status %0d to the %s within %0d ring cycles", status, name,
                     RING_TIMEOUT_CYCLES));
    else if ((read_data & mask) !== (expected & mask))
      fail($sformatf("%s: data %h, expected %h under mask %h", name, read_data, expected, mask));
    else
      accesses_matched++;
  endtask

  task automatic expect_read(input int hop, input logic [15:0] address, input logic [63:0] expected,
                             input logic [63:0] mask);
    expect_status(hop, 0, address, '0, 2'd0, expected, mask);
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [63:0] data);
    expect_status(0, 1, address, data, 2'd0, data, '1);
  endtask

  task automatic poll(input logic [15:0] address, input logic [63:0] expected, input logic [63:0] mask,
                      input int limit);
    bit answered;
    bit matched;
    int attempts;
    logic [63:0] read_data;

    if (stopped())
      return;
    accesses++;
    matched = 0;
    attempts = 0;
    while (attempts < limit && !matched && !stopped()) begin
      ring_access(0, 0, address, '0, 2'd0, answered, read_data);
      attempts++;
      matched = answered && (read_data & mask) === (expected & mask);
    end
    $display("%0.3f ns: poll of %04h gave %h after %0d reads", $realtime, address, read_data, attempts);
    if (matched)
      accesses_matched++;
    else if (!stopped())
      fail($sformatf("poll of %04h: %h after %0d reads, expected %h under mask %h",
                     address, read_data, limit, expected, mask));
  endtask

  // resets
  function automatic void release_reset(string domain);
    if (domain == "core")
      core_rst_n = 1;
    else if (domain == "converter")
      adc_rst_n = 1;
    else
      ring_rst_n = 1;
  endfunction

  task automatic converter_reset();
    adc_rst_n = 0;
    repeat (CONVERTER_RESET_RING_CYCLES) @(negedge ring_clk);
    adc_rst_n = 1;
  endtask

  // with the ring out of reset first, every node answers not ready until the core is out of reset too
  task automatic power_on(input string domains[3]);
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    checking = 1;
    window_start = $realtime;
    for (int i = 0; i < 3; i++) begin
      release_reset(domains[i]);
      if (domains[i] == "ring" && i < 2) begin
        expect_status(0, 0, ID, '0, 2'd1, '0, '0);
        expect_status(8, 0, ENGINE_INFO, '0, 2'd1, '0, '0);
      end
      if (i < 2)
        repeat (RELEASE_RING_CYCLES) @(negedge ring_clk);
    end
  endtask

  // the converter follows the core once STATUS shows the new source
  function automatic void follow_source(input bit narrow);
    if (stopped())
      return;
    narrow_mode = narrow;
    adc_narrow = narrow;
  endfunction

  // the source alone changes while capture is stopped
  task automatic switch_stopped(input logic [63:0] control, input bit narrow);
    expect_write(CONTROL, control);
    poll(STATUS, narrow ? 64'h2 : 64'h0, STATUS_MASK, SWITCH_POLL_LIMIT);
    follow_source(narrow);
  endtask

  task automatic set_up_channel();
    expect_write(EPOCH_CHUNKS, EPOCH_CHUNKS_VALUE);
    expect_write(SIGNAL_A0, SIGNAL_A_VALUE);
    expect_write(SIGNAL_B0, SIGNAL_B_VALUE);
    if (!$test$plusargs("skip_code"))
      for (int q = 0; q < 4; q++)
        expect_write(CODE0 + 16'(q), CODE_QUARTERS[q]);
    expect_write(CONTEXT0, CONTEXT_WORD0);
    expect_write(CONTEXT0 + 16'd1, CONTEXT_WORD1);
    expect_write(CARRIER_GAIN, CARRIER_GAIN_VALUE);
    expect_write(CODE_GAIN, CODE_GAIN_VALUE);
    expect_write(CLOCK_GAIN, CLOCK_GAIN_VALUE);
    expect_write(CLOCK_MEAS, CLOCK_MEAS_VALUE);
  endtask

  // the loop processor has written both context words of channel 0 and its history entry of the given epoch
  task automatic read_channel(input int epoch);
    expect_read(0, HISTORY0 + 16'(128 * epoch), '0, '0);
    expect_read(0, CONTEXT0, CONTEXT_WORD0, WORD0_KEPT);
    expect_read(0, CONTEXT0 + 16'd1, CONTEXT_WORD1, WORD1_KEPT);
  endtask

  task automatic first_epoch(input int limit);
    expect_read(0, STATUS, 64'h1 | (narrow_mode ? 64'h2 : 64'h0), STATUS_MASK);
    poll(EPOCH_COUNT, 64'h1, 64'hffff_ffff, limit);
    epoch_seen = !stopped();
  endtask

  // wide start: two epochs, the second ended by a change to narrow mode with capture running
  task automatic wide_start();
    expect_write(CONTROL, 64'h20);
    expect_write(TIME_SET, FIRST_TIME);
    set_up_channel();
    expect_write(CONTROL, CONTROL_WIDE_RUN);
    converter_reset();
    first_epoch(WIDE_EPOCH_POLL_LIMIT);
    expect_read(0, CLOCK_STATE, CLOCK_STATE_FIRST, '1);
    read_channel(0);

    expect_write(CONTROL, CONTROL_NARROW_RUN);
    poll(STATUS, 64'h6, STATUS_MODE_MASK, SWITCH_POLL_LIMIT);
    follow_source(1);
    poll(STATUS, 64'h3, STATUS_MASK, SWITCH_POLL_LIMIT);
    expect_read(0, EPOCH_COUNT, 64'h2, 64'hffff_ffff);
    expect_read(0, GAP, '0, '0);
    expect_read(0, CLOCK_STATE, CLOCK_STATE_LATER, '1);
    read_channel(1);
  endtask

  // narrow start: one epoch, then back to wide mode with capture stopped
  task automatic narrow_start();
    switch_stopped(CONTROL_NARROW_ONLY, 1);
    expect_write(TIME_SET, FIRST_TIME);
    set_up_channel();
    expect_write(CONTROL, CONTROL_NARROW_RUN);
    converter_reset();
    first_epoch(NARROW_EPOCH_POLL_LIMIT);
    switch_stopped(CONTROL_WIDE_STOPPED, 0);
    expect_read(0, CLOCK_STATE, CLOCK_STATE_FIRST, '1);
    read_channel(0);
    expect_read(0, GAP, '0, '0);
  endtask

  // stimulus
  initial begin
    string domains[3];

    void'($value$plusargs("level=%s", level));
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("start=%s", start));
    void'($value$plusargs("lo_phase=%f", lo_phase));
    void'($value$plusargs("tail_cycles=%d", tail_cycles));

    if (order == "core")
      domains = '{"core", "converter", "ring"};
    else if (order == "converter")
      domains = '{"converter", "core", "ring"};
    else if (order == "ring")
      domains = '{"ring", "core", "converter"};
    else
      $fatal(1, "unknown reset order '%s'", order);
    if (start != "wide" && start != "narrow")
      $fatal(1, "unknown start mode '%s'", start);

    // a ring reset that is never asserted leaves the ring nodes as they powered up
    if ($test$plusargs("skip_ring_reset"))
      ring_rst_n = 1;

    // power-on reset with every clock running, then each reset released in turn
    power_on(domains);
    expect_read(0, ID, ID_VALUE, '1);
    expect_read(8, ENGINE_INFO, ENGINE_INFO_VALUE, '1);

    if (start == "wide")
      wide_start();
    else
      narrow_start();

    expect_write(TIME_SET, SECOND_TIME);
    expect_read(0, TIME_NOW, 64'h0000_0007_0000_0000, SECONDS_MASK);
    expect_read(1, PASS_COUNT, '0, '0);
    expect_read(8, PASS_COUNT, '0, '0);
    repeat (tail_cycles) @(negedge pll_hi);
    checking = 0;

    if (!stopped() && (wide_pulses == 0 || narrow_pulses == 0))
      fail($sformatf("pps_out rose %0d times in wide mode and %0d in narrow mode, so a mode was not exercised",
                     wide_pulses, narrow_pulses));
    if (bad_pulses > 0)
      fail($sformatf("%0d pps_out pulses were not eight core cycles long", bad_pulses));

    $display("four-state check of mica_bb, %s level", level);
    $display("reset order: %s, %s and %s released %0d ring cycles apart, after %0d ring cycles of reset",
             domains[0], domains[1], domains[2], RELEASE_RING_CYCLES, RESET_RING_CYCLES);
    if (start == "wide")
      $display("modes: wide start, change to narrow with capture running at the end of the second epoch");
    else
      $display("modes: narrow start, change to wide with capture stopped after the first epoch");
    $display("pll_lo phase: %0.3f ns", lo_phase);
    $display("outputs checked at every sample: pps_out, ring_out_valid, time_out[63:0]");
    $display("outputs checked while ring_out_valid is 1: ring_out_data[15:0]");
    $display("not checked: scan_out[35:0], %0d of 36 bits unknown at the end", $countbits(scan_out, 'x, 'z));
    $display("window: %0.3f ns (first reset release) to %0.3f ns", window_start, $realtime);
    $display("samples: %0d falling edges of pll_hi, %0d in narrow mode, %0d after the first epoch, %0d with ring_out_valid high",
             samples, narrow_samples, epoch_samples, valid_samples);
    $display("last unknown before the window: pps_out %s, ring_out_valid %s, time_out %s",
             time_text(last_unknown_pps), time_text(last_unknown_ring_valid), time_text(last_unknown_time));
    $display("unknown samples: pps_out %0d, ring_out_valid %0d, time_out %0d, ring_out_data %0d",
             unknown_pps, unknown_ring_valid, unknown_time, unknown_ring_data);
    foreach (first_unknown[name])
      $display("first unknown %s at %0.3f ns", name, first_unknown[name]);
    $display("ring commands answered as expected: %0d of %0d (a poll counts once)", accesses_matched, accesses);
    $display("pps_out pulses: %0d in wide mode, %0d in narrow mode", wide_pulses, narrow_pulses);

    if (unknown_pps + unknown_ring_valid + unknown_time + unknown_ring_data > 0) begin
      $display("FOUR-STATE FAIL: unknown control output");
      $error("unknown control output");
    end else if (errors > 0) begin
      $display("FOUR-STATE FAIL: the stimulus did not run as planned (%0d errors)", errors);
      $error("stimulus errors");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

  function automatic string time_text(realtime value);
    if (value < 0.0)
      return "never";
    return $sformatf("%0.3f ns", value);
  endfunction

  // the run must end on its own
  initial begin
    #(TIMEOUT);
    $display("FOUR-STATE FAIL: time-out at %0.3f ns", $realtime);
    $error("time-out");
    $finish;
  end
endmodule
