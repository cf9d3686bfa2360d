module four_state_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam real HI_HALF = 0.4073;
  localparam real LO_HALF = 1.2219;
  localparam real ADC_PERIOD = 8.146;
  localparam real RING_PERIOD = 20.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int SETTLE_RING_CYCLES = 4;
  localparam int RING_TIMEOUT_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;
  localparam int EPOCH_POLL_LIMIT = 40;
  localparam logic [63:0] ID_VALUE = 64'h4d49434142420100;
  localparam logic [63:0] ENGINE_INFO_VALUE = 64'h7;
  localparam logic [63:0] TIME_SET_VALUE = 64'h0000_0005_ffff_fe00;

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
  real lo_phase = 0.9;
  int tail_cycles = 1500;

  // clocks in wide mode, each from time 0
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
    #(3.3);
    forever begin
      adc_clk = 1;
      #(1.5);
      adc_data = {adc_data[14:0], adc_data[15] ^ adc_data[13] ^ adc_data[12] ^ adc_data[10] ^ (adc_data == 16'd0)};
      #(ADC_PERIOD / 2.0 - 1.5);
      adc_clk = 0;
      #(ADC_PERIOD / 2.0);
    end
  end

  // sampling at every falling edge of pll_hi, the middle of each wide-mode core cycle
  bit checking = 0;
  realtime window_start = 0;
  int samples = 0;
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
  int pps_pulses = 0;
  int pps_high_cycles = 0;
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
      if (pps_out === 1'b1 && pps_previous === 1'b0)
        pps_pulses++;
      if (pps_out === 1'b1)
        pps_high_cycles++;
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

  task automatic ring_access(input int hop, input bit write, input logic [15:0] address,
                             input logic [63:0] data, output bit answered, output logic [63:0] read_data);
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
               && response[0] === {4'd0, 2'd2, 2'd0, next_tag} && response[1] === address;
    read_data = {response[2], response[3], response[4], response[5]};
    @(negedge ring_clk);
  endtask

  // after a failed access the rest of the traffic is skipped, to keep a failing run short
  task automatic expect_access(input int hop, input bit write, input logic [15:0] address,
                               input logic [63:0] data, input logic [63:0] expected, input logic [63:0] mask);
    bit answered;
    logic [63:0] read_data;
    string name;

    if (errors > 0)
      return;
    name = $sformatf("%s of %04h at hop %0d", write ? "write" : "read", address, hop);
    accesses++;
    ring_access(hop, write, address, data, answered, read_data);
    $display("%0.3f ns: %s gave %h", $realtime, name, read_data);
    if (!answered)
      fail($sformatf("no good response to the %s within %0d ring cycles", name, RING_TIMEOUT_CYCLES));
    else if ((read_data & mask) !== (expected & mask))
      fail($sformatf("%s: data %h, expected %h under mask %h", name, read_data, expected, mask));
    else
      accesses_matched++;
  endtask

  task automatic poll(input logic [15:0] address, input logic [63:0] expected, input logic [63:0] mask,
                      input int limit);
    bit answered;
    bit matched;
    logic [63:0] read_data;

    if (errors > 0)
      return;
    accesses++;
    matched = 0;
    for (int attempt = 0; attempt < limit && !matched; attempt++) begin
      ring_access(0, 0, address, '0, answered, read_data);
      matched = answered && (read_data & mask) === (expected & mask);
    end
    $display("%0.3f ns: poll of %04h gave %h", $realtime, address, read_data);
    if (matched)
      accesses_matched++;
    else
      fail($sformatf("poll of %04h: %h after %0d reads, expected %h under mask %h",
                     address, read_data, limit, expected, mask));
  endtask

  // stimulus
  initial begin
    void'($value$plusargs("level=%s", level));
    void'($value$plusargs("lo_phase=%f", lo_phase));
    void'($value$plusargs("tail_cycles=%d", tail_cycles));

    // a ring reset that is never asserted leaves the ring nodes as they powered up
    if ($test$plusargs("skip_ring_reset"))
      ring_rst_n = 1;

    // power-on reset with every clock running
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    core_rst_n = 1;
    adc_rst_n = 1;
    ring_rst_n = 1;
    checking = 1;
    window_start = $realtime;

    // ring traffic, a second boundary, then one epoch of one chunk with every loop on
    repeat (SETTLE_RING_CYCLES) @(negedge ring_clk);
    expect_access(0, 0, 16'h0000, '0, ID_VALUE, '1);
    expect_access(8, 0, 16'h0000, '0, ENGINE_INFO_VALUE, '1);
    expect_access(0, 1, 16'h000e, TIME_SET_VALUE, TIME_SET_VALUE, '1);
    expect_access(0, 1, 16'h0003, 64'h0101, 64'h0101, '1);
    expect_access(0, 1, 16'h0001, 64'h1d, 64'h1d, '1);
    expect_access(0, 0, 16'h0002, '0, 64'h1, 64'h707);
    poll(16'h0004, 64'h1, 64'hffff_ffff, EPOCH_POLL_LIMIT);
    expect_access(0, 0, 16'h0002, '0, 64'h1, 64'h707);
    expect_access(0, 0, 16'h000c, '0, '0, '1);
    expect_access(0, 0, 16'h0010, '0, 64'h0000_0006_0000_0000, 64'hffff_ffff_0000_0000);
    expect_access(1, 0, 16'h0001, '0, '0, '0);
    expect_access(8, 0, 16'h0001, '0, '0, '0);
    repeat (tail_cycles) @(negedge pll_hi);
    checking = 0;

    if (pps_pulses == 0)
      fail("pps_out never rose in the window, so the strobe was not exercised");
    if (pps_high_cycles != 8 * pps_pulses)
      fail($sformatf("pps_out high for %0d samples in %0d pulses", pps_high_cycles, pps_pulses));

    $display("four-state check of mica_bb, %s level", level);
    $display("outputs checked at every sample: pps_out, ring_out_valid, time_out[63:0]");
    $display("outputs checked while ring_out_valid is 1: ring_out_data[15:0]");
    $display("not checked: scan_out[35:0], %0d of 36 bits unknown at the end", $countbits(scan_out, 'x, 'z));
    $display("window: %0.3f ns (release of core_rst_n, adc_rst_n and ring_rst_n after %0d ring cycles) to %0.3f ns",
             window_start, RESET_RING_CYCLES, $realtime);
    $display("samples: %0d falling edges of pll_hi (wide-mode core cycles), %0d with ring_out_valid high",
             samples, valid_samples);
    $display("last unknown before the window: pps_out %s, ring_out_valid %s, time_out %s",
             time_text(last_unknown_pps), time_text(last_unknown_ring_valid), time_text(last_unknown_time));
    $display("unknown samples: pps_out %0d, ring_out_valid %0d, time_out %0d, ring_out_data %0d",
             unknown_pps, unknown_ring_valid, unknown_time, unknown_ring_data);
    foreach (first_unknown[name])
      $display("first unknown %s at %0.3f ns", name, first_unknown[name]);
    $display("ring commands answered as expected: %0d of %0d (a poll counts once)", accesses_matched, accesses);
    $display("pps_out pulses: %0d", pps_pulses);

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
    #(60000.0);
    $display("FOUR-STATE FAIL: time-out at %0.3f ns", $realtime);
    $error("time-out");
    $finish;
  end
endmodule
