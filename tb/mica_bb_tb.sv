module mica_bb_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam int RING_TIMEOUT_CYCLES = 1000;
  localparam int DROP_WAIT_CYCLES = 200;
  localparam int ERROR_PRINT_LIMIT = 40;
  localparam real ADC_SLOW = 1.00002;
  localparam real CORE_SETTLE_NS = 300.0;
  localparam real TIME_JUMP_HOLD_NS = 200.0;
  localparam real TIME_STALL_NS = 100.0;
  localparam real ADC_IDLE_LIMIT_NS = 100000.0;
  localparam logic [39:0] TIME_INC_RESET = 40'h37fa8d65b;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_EPOCH_COUNT = 16'h0004;
  localparam logic [15:0] ADDRESS_EPOCH_STAMP = 16'h0005;
  localparam logic [15:0] ADDRESS_GAP = 16'h0007;
  localparam logic [15:0] ADDRESS_TIME_INC = 16'h000d;
  localparam logic [15:0] ADDRESS_TIME_SET = 16'h000e;
  localparam logic [15:0] ADDRESS_TIME_STEP = 16'h000f;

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
  string case_name = "";
  string case_root = "tests/cases";
  int seed = 1;
  real period_ns = 0.8146;
  real watchdog_us = 0.0;
  bit verbose = 0;

  real hi_half;
  real lo_half;
  real lo_phase;
  real ring_period = 20.0;
  bit adc_narrow = 0;
  bit adc_stopped = 0;
  realtime adc_stop_time = 0;

  // samples
  logic [15:0] samples[$];
  int sample_index = 0;

  // results
  int error_count = 0;
  int line_number = 0;
  string line_text = "";
  int command_count = 0;
  int access_count = 0;
  int attributed_reads[128];
  int attributed_misses[128];
  int current_channel = -1;
  bit case_finished = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT)
      $display("ERROR at %0.3f ns, script line %0d: %s", $realtime, line_number, message);
    if (error_count == ERROR_PRINT_LIMIT)
      $display("further errors are counted but not printed");
  endfunction

  function automatic real adc_period();
    return (adc_narrow ? 60.0 : 20.0) * hi_half * ADC_SLOW;
  endfunction

  // clock generators
  task automatic run_pll_hi();
    forever begin
      #(hi_half);
      pll_hi = 1;
      #(hi_half);
      pll_hi = 0;
    end
  endtask

  task automatic run_pll_lo();
    #(lo_phase);
    forever begin
      pll_lo = 1;
      #(lo_half);
      pll_lo = 0;
      #(lo_half);
    end
  endtask

  task automatic run_ring_clk();
    #(5.0);
    forever begin
      ring_clk = 1;
      #(ring_period / 2.0);
      ring_clk = 0;
      #(ring_period / 2.0);
    end
  endtask

  // converter: line k is on adc_data for the k-th edge after adc_rst_n is released
  task automatic run_converter();
    real period;
    adc_data = samples.size() > 0 ? samples[0] : '0;
    #(3.3);
    forever begin
      period = adc_period();
      adc_clk = 1;
      if (adc_rst_n === 1'b1)
        sample_index++;
      #(1.5);
      adc_data = sample_index < samples.size() ? samples[sample_index] : '0;
      if (sample_index >= samples.size() + 16) begin
        #(period / 2.0 - 1.5);
        adc_clk = 0;
        adc_stopped = 1;
        adc_stop_time = $realtime;
        break;
      end
      #(period / 2.0 - 1.5);
      adc_clk = 0;
      #(period / 2.0);
    end
  endtask

  // ring output monitor
  logic [15:0] packet[6];
  int packet_length = 0;
  logic [15:0] response[6];
  bit response_ready = 0;
  bit request_outstanding = 0;
  logic [7:0] outstanding_tag = '0;
  realtime ring_release_time = 0;

  function automatic bit ring_up();
    return ring_rst_n === 1'b1 && ($realtime - ring_release_time) > 10.0 * ring_period;
  endfunction

  function automatic void take_packet();
    logic [1:0] kind;
    logic [7:0] tag;
    kind = packet[0][11:10];
    tag = packet[0][7:0];
    if (kind != 2'd2)
      fail($sformatf("ring_out carried a request of type %0d, flit 0 %04h", kind, packet[0]));
    else if (!request_outstanding)
      fail($sformatf("ring_out carried a response with tag %02h while no request was outstanding", tag));
    else if (tag != outstanding_tag)
      fail($sformatf("ring_out response tag %02h, outstanding request has tag %02h", tag, outstanding_tag));
    else begin
      response = packet;
      response_ready = 1;
      request_outstanding = 0;
    end
  endfunction

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      packet_length = 0;
    end else if (ring_out_valid === 1'b1) begin
      // data flits may carry unknown words read from memory that was never written
      if (ring_up() && packet_length < 2 && $isunknown(ring_out_data))
        fail($sformatf("ring_out_data unknown (%04h) in flit %0d", ring_out_data, packet_length));
      if (packet_length < 6)
        packet[packet_length] = ring_out_data;
      else if (packet_length == 6)
        fail("ring_out packet longer than six flits");
      packet_length++;
      if (packet_length == 6)
        take_packet();
    end else begin
      if (ring_up() && ring_out_valid !== 1'b0)
        fail("ring_out_valid unknown");
      if (packet_length > 0 && packet_length < 6)
        fail($sformatf("ring_out packet of %0d flits", packet_length));
      packet_length = 0;
    end
  end

  // time_out and pps_out monitor
  realtime core_release_time = 0;
  logic [63:0] time_previous;
  bit time_armed = 0;
  realtime time_change_time = 0;
  realtime time_change_before = 0;
  real core_period_seen;
  realtime second_change_time = -1.0;
  bit pps_pending = 0;
  realtime pps_due = 0;
  realtime pps_rise_time = -1.0;
  bit pps_width_reported = 0;
  bit pps_high_before = 0;
  bit time_stall_reported = 0;
  realtime time_jump_until = -1.0;
  realtime steering_until = -1.0;
  logic [39:0] time_increment = TIME_INC_RESET;

  // timescale against a reference that counts pll_hi cycles from an anchor
  bit time_tracking = 0;
  bit time_tracked = 0;
  bit time_anchor_pending = 0;
  logic [95:0] time_reference_base;
  longint time_edge_base;
  real time_lag_limit_ps = 0.0;
  real time_error_low_ps = 0.0;
  real time_error_high_ps = 0.0;
  real time_window_low_ps = 0.0;
  bit time_error_reported = 0;
  real time_pause_longest = 0.0;
  real time_interval_last = 0.0;

  function automatic longint pll_hi_edge_index(realtime now);
    return longint'($floor((now / hi_half - 1.0) / 2.0 + 1.0e-6));
  endfunction

  function automatic void track_time();
    logic [95:0] reference;
    logic signed [63:0] difference;
    real error_ps;
    real allowed_lead_ps;
    real allowed_lag_ps;
    if ($isunknown(time_out))
      return;
    if (time_anchor_pending) begin
      time_reference_base = {time_out, 32'h8000_0000};
      time_edge_base = pll_hi_edge_index(time_change_time);
      time_anchor_pending = 0;
      time_error_low_ps = 0.0;
      time_error_high_ps = 0.0;
      return;
    end
    time_interval_last = time_change_time - time_change_before;
    if (time_interval_last > time_pause_longest)
      time_pause_longest = time_interval_last;
    reference = time_reference_base
                + 96'(pll_hi_edge_index(time_change_time) - time_edge_base) * {56'd0, time_increment};
    difference = time_out - reference[95:32];
    error_ps = real'(difference) * 1.0e12 / 4294967296.0;
    if (error_ps < time_error_low_ps)
      time_error_low_ps = error_ps;
    if (error_ps > time_error_high_ps)
      time_error_high_ps = error_ps;
    if (error_ps < time_window_low_ps)
      time_window_low_ps = error_ps;
    // one unit of time_out either side for its truncation
    allowed_lead_ps = 2000.0 * hi_half + 1.0e12 / 4294967296.0;
    allowed_lag_ps = (time_lag_limit_ps > 2000.0 * hi_half ? time_lag_limit_ps : 2000.0 * hi_half)
                     + 1.0e12 / 4294967296.0;
    if ((error_ps > allowed_lead_ps || error_ps < -allowed_lag_ps) && !time_error_reported) begin
      fail($sformatf("time_out %h is %0.1f ps from the reference, allowed %0.1f ps behind to %0.1f ps ahead",
                     time_out, error_ps, allowed_lag_ps, allowed_lead_ps));
      time_error_reported = 1;
    end
  endfunction

  function automatic void stop_time_tracking();
    time_tracking = 0;
    time_anchor_pending = 0;
  endfunction

  function automatic bit core_up();
    return core_rst_n === 1'b1 && ($realtime - core_release_time) > CORE_SETTLE_NS;
  endfunction

  // every change only records itself; the checks run on a step back, a new second or a pending strobe
  always @(time_out) begin
    time_change_before = time_change_time;
    time_change_time = $realtime;
    if (time_tracking)
      track_time();
    if (time_armed && (time_out < time_previous || time_out[63:32] != time_previous[63:32]
                       || pps_pending || $isunknown(time_out)))
      check_time_step();
    time_previous = time_out;
  end

  function automatic void check_time_step();
    realtime now;
    now = time_change_time;
    if ($isunknown(time_out)) begin
      fail($sformatf("time_out unknown (%h)", time_out));
      return;
    end
    if ($isunknown(time_previous))
      return;

    // a host write may set or step the time, and the clock filter may step it back by under half a second
    if (time_out < time_previous && now > time_jump_until
        && !(now <= steering_until && time_previous - time_out <= 64'h8000_0000))
      fail($sformatf("time_out moved backwards from %h to %h", time_previous, time_out));

    if (time_out[63:32] != time_previous[63:32]) begin
      second_change_time = now;
      core_period_seen = now - time_change_before < 3.0 * lo_half ? now - time_change_before : 2.0 * lo_half;
      if (time_out[63:32] == time_previous[63:32] + 32'd1 && now > time_jump_until
          && pps_enable_at(now - 4.0 * core_period_seen - 0.001, now + 0.001) == 1) begin
        pps_pending = 1;
        pps_due = now + 4.0 * core_period_seen + 0.001;
      end
    end
    if (pps_pending && now > pps_due) begin
      fail($sformatf("pps_out did not rise within 4 core cycles of the second turning to %0d", time_out[63:32]));
      pps_pending = 0;
    end
  endfunction

  always @(core_rst_n) begin
    time_armed = 0;
    pps_pending = 0;
    stop_time_tracking();
    if (core_rst_n === 1'b1) begin
      #(CORE_SETTLE_NS);
      time_armed = core_rst_n === 1'b1;
    end
  end

  always @(posedge pps_out) begin
    realtime rise;
    rise = $realtime;
    pps_rise_time = rise;
    pps_width_reported = 0;
    #(0.001);
    if (core_up()) begin
      if (second_change_time < 0.0 || second_change_time > rise
          || rise - second_change_time > 4.0 * core_period_seen + 0.001)
        fail($sformatf("pps_out rose %0.3f ns after the last change of the seconds field", rise - second_change_time));
      pps_pending = 0;
    end
  end

  always @(negedge pps_out) begin
    real width;
    width = $realtime - pps_rise_time;
    if (core_up() && pps_rise_time > core_release_time + CORE_SETTLE_NS
        && (width - 16.0 * hi_half > 0.001 || width - 16.0 * hi_half < -0.001)
        && (width - 16.0 * lo_half > 0.001 || width - 16.0 * lo_half < -0.001))
      fail($sformatf("pps_out high for %0.3f ns, not 8 core cycles", width));
  end

  always @(pps_out)
    if (core_up() && $isunknown(pps_out))
      fail("pps_out unknown");

  // a rise in the same step as this check may not be recorded yet, so only a pulse already high one ring cycle ago counts
  always @(negedge ring_clk) begin
    if (core_up() && pps_out === 1'b1 && pps_high_before && !pps_width_reported
        && $realtime - pps_rise_time > 16.0 * lo_half + 0.001) begin
      fail("pps_out high for more than 8 core cycles");
      pps_width_reported = 1;
    end
    pps_high_before = pps_out === 1'b1;
  end

  always @(negedge ring_clk) begin
    if ($realtime - time_change_time <= TIME_STALL_NS)
      time_stall_reported = 0;
    else if (time_armed && time_increment >= 40'h1_0000_0000 && !time_stall_reported
             && $realtime - core_release_time > CORE_SETTLE_NS + TIME_STALL_NS) begin
      fail($sformatf("time_out has not moved for %0.1f ns", $realtime - time_change_time));
      time_stall_reported = 1;
    end
  end

  // pps enable as the host sets it: a CONTROL write may take effect anywhere from its first flit to its response, so
  // the enable is unknown in that span, and a core reset clears it at once
  typedef struct {
    realtime start;
    realtime finish;
    int value;
  } enable_change_t;

  localparam int ENABLE_UNKNOWN = 2;
  localparam int PPS_ENABLE_BIT = 5;

  enable_change_t enable_changes[$];

  // the enable from early to late, from the changes before limit (all of them for -1)
  function automatic int pps_enable_at(realtime early, realtime late, int limit = -1);
    int value;
    value = 0;
    foreach (enable_changes[i]) begin
      if (limit >= 0 && i >= limit)
        break;
      if (enable_changes[i].start > late)
        continue;
      if (enable_changes[i].finish < early)
        value = enable_changes[i].value;
      else if (enable_changes[i].value != value)
        return ENABLE_UNKNOWN;
    end
    return value;
  endfunction

  always @(negedge core_rst_n)
    enable_changes.push_back('{$realtime, $realtime, 0});

  // CONTROL writes to the top, taken from ring_in as the top's node takes them
  logic [15:0] request_flits[6];
  int request_length = 0;
  realtime request_start = 0;
  realtime request_first_flit = -1.0;
  bit control_write_pending = 0;
  logic [7:0] control_write_tag;
  int control_write_index;

  always @(posedge ring_in_valid)
    request_first_flit = $realtime;

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      request_length = 0;
    end else if (ring_in_valid === 1'b1) begin
      if (request_length == 0)
        request_start = $realtime;
      if (request_length < 6)
        request_flits[request_length] = ring_in_data;
      request_length++;
      if (request_length == 6 && request_flits[0][15:10] == {4'd0, 2'd1} && request_flits[1] == ADDRESS_CONTROL) begin
        if (control_write_pending)
          enable_changes[control_write_index].value = ENABLE_UNKNOWN;
        enable_changes.push_back('{request_start, 1.0e30, int'(request_flits[5][PPS_ENABLE_BIT])});
        control_write_index = enable_changes.size() - 1;
        control_write_tag = request_flits[0][7:0];
        control_write_pending = 1;
      end
    end else begin
      request_length = 0;
    end
  end

  // a write answered with any status but done changes nothing
  logic [15:0] answer_flits[6];
  int answer_length = 0;

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      answer_length = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (answer_length < 6)
        answer_flits[answer_length] = ring_out_data;
      answer_length++;
      if (answer_length == 6 && control_write_pending && answer_flits[0][11:10] == 2'd2
          && answer_flits[0][7:0] == control_write_tag) begin
        control_write_pending = 0;
        enable_changes[control_write_index].finish = $realtime;
        if (answer_flits[0][9:8] != 2'd0)
          enable_changes[control_write_index].value = pps_enable_at(enable_changes[control_write_index].start,
                                                                    enable_changes[control_write_index].start,
                                                                    control_write_index);
      end
    end else begin
      answer_length = 0;
    end
  end

  // a pulse must rise with each new second on time_out where the enable was set over the four cycles before, which
  // hold the cycle of the increment, and must not where it was clear; it rises only with a new second
  logic [31:0] seconds_previous = '0;
  realtime seconds_change = -1.0;
  realtime crossing_time = -1.0;
  realtime pps_rise_seen = -1.0;
  int crossings_counted = 0;
  int pulses_counted = 0;
  bit sweep_running = 0;
  bit sweep_outcomes[$];

  always @(time_out) begin
    realtime now;
    real cycle;
    int enable;
    bit counted;
    now = $realtime;
    if (!$isunknown(time_out) && time_out[63:32] != seconds_previous) begin
      if (core_up() && time_out[63:32] == seconds_previous + 32'd1) begin
        crossing_time = now;
        cycle = now - time_change_before < 3.0 * lo_half ? now - time_change_before : 2.0 * lo_half;
        enable = pps_enable_at(now - 4.0 * cycle - 0.001, now + 0.001);
        counted = now > time_jump_until;
        if (counted)
          crossings_counted++;
        fork
          automatic realtime crossed = now;
          automatic int enabled = enable;
          automatic bit required = counted;
          automatic logic [31:0] second = time_out[63:32];
          begin
            #(0.002);
            if (pps_rise_seen == crossed && enabled == 0)
              fail($sformatf("pps_out rose with second %0d although the PPS enable was clear", second));
            if (pps_rise_seen != crossed && enabled == 1 && required)
              fail($sformatf("pps_out did not rise with second %0d although the PPS enable was set", second));
            if (sweep_running && required)
              sweep_outcomes.push_back(pps_rise_seen == crossed);
            if (verbose)
              $display("%0.3f ns: second %0d, PPS enable %0d, pulse %0d", crossed, second, enabled,
                       pps_rise_seen == crossed);
          end
        join_none
      end
      seconds_change = now;
    end
    if (!$isunknown(time_out))
      seconds_previous = time_out[63:32];
  end

  always @(posedge pps_out) begin
    realtime rise;
    rise = $realtime;
    #(0.001);
    if (core_up() && pps_out === 1'b1) begin
      pulses_counted++;
      if (crossing_time != rise)
        fail($sformatf("pps_out rose %0.3f ns after time_out last showed a new second", rise - crossing_time));
      pps_rise_seen = rise;
    end
  end

  // a write whose first flit goes a set number of ring cycles after the first flit of the previous request
  task automatic command_write_spaced(logic [15:0] address, logic [63:0] data, int cycles);
    realtime due;
    due = request_first_flit + cycles * ring_period;
    if ($realtime > due + 0.001)
      fail($sformatf("write of %04h due %0.1f ns after the previous request is %0.1f ns late",
                     address, cycles * ring_period, $realtime - due));
    while ($realtime < due - 0.001)
      @(negedge ring_clk);
    command_write(address, data);
  endtask

  task automatic command_pps_seen(int crossings, int pulses);
    if (crossings_counted != crossings || pulses_counted != pulses)
      fail($sformatf("%0d new seconds and %0d PPS pulses since the last count, expected %0d and %0d",
                     crossings_counted, pulses_counted, crossings, pulses));
    crossings_counted = 0;
    pulses_counted = 0;
  endtask

  // the crossings of a sweep move later against a write that clears the enable, so pulses must come first
  task automatic command_pps_sweep_end(int pulses, int misses);
    int pulsed;
    int missed;
    bit ordered;
    pulsed = 0;
    missed = 0;
    ordered = 1;
    foreach (sweep_outcomes[i]) begin
      if (sweep_outcomes[i]) begin
        pulsed++;
        if (missed > 0)
          ordered = 0;
      end else
        missed++;
    end
    if (!ordered)
      fail($sformatf("PPS sweep of %0d crossings gave a pulse after a crossing without one", sweep_outcomes.size()));
    if (pulsed < pulses || missed < misses)
      fail($sformatf("PPS sweep of %0d crossings gave %0d pulses and %0d without, expected at least %0d and %0d",
                     sweep_outcomes.size(), pulsed, missed, pulses, misses));
    $display("PPS sweep: %0d crossings, the first %0d with a pulse", sweep_outcomes.size(), pulsed);
    sweep_running = 0;
    sweep_outcomes.delete();
    crossings_counted = 0;
    pulses_counted = 0;
  endtask

  task automatic run_pps_command(string text, string command);
    string word;
    string action;
    logic [63:0] first;
    logic [63:0] second;
    int count;
    int other;
    if (command == "write_spaced") begin
      if ($sscanf(text, "%s %h %h %d", word, first, second, count) != 4)
        fail("malformed write_spaced");
      else
        command_write_spaced(first[15:0], second, count);
    end else if (command == "pps_seen") begin
      if ($sscanf(text, "%s %d %d", word, count, other) != 3)
        fail("malformed pps_seen");
      else
        command_pps_seen(count, other);
    end else if (command == "pps_sweep") begin
      if ($sscanf(text, "%s %s", word, action) == 2 && action == "start") begin
        sweep_running = 1;
        sweep_outcomes.delete();
        crossings_counted = 0;
        pulses_counted = 0;
      end else if ($sscanf(text, "%s %s %d %d", word, action, count, other) == 4 && action == "end")
        command_pps_sweep_end(count, other);
      else
        fail("malformed pps_sweep");
    end else
      fail($sformatf("unknown command '%s'", command));
  endtask

  // ring host
  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  logic [7:0] next_tag = 8'h00;
  int hop = 0;

  task automatic ring_access(input int target, input bit write, input logic [15:0] address,
                             input logic [63:0] data, output int status, output logic [63:0] read_data,
                             output bit answered);
    logic [15:0] flits[6];
    logic [15:0] response_address;
    int waited;
    bit timed_jump;

    timed_jump = write && target == 0 && (address == ADDRESS_TIME_SET || address == ADDRESS_TIME_STEP);
    if (timed_jump) begin
      time_jump_until = 1.0e30;
      stop_time_tracking();
    end
    next_tag++;
    access_count++;
    flits[0] = {target[3:0], write ? 2'd1 : 2'd0, 2'd0, next_tag};
    flits[1] = address;
    flits[2] = data[63:48];
    flits[3] = data[47:32];
    flits[4] = data[31:16];
    flits[5] = data[15:0];
    response_ready = 0;
    outstanding_tag = next_tag;
    request_outstanding = 1;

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

    answered = response_ready;
    status = 0;
    read_data = '0;
    // a ring that stops answering fails every later access too, so the case ends at the first
    if (!response_ready) begin
      request_outstanding = 0;
      finish_case($sformatf("no response within %0d ring cycles to the %s of %04h at hop %0d (tag %02h)",
                            RING_TIMEOUT_CYCLES, access_name(write), address, target, outstanding_tag));
    end else begin
      response_ready = 0;
      status = int'(response[0][9:8]);
      response_address = response[1];
      read_data = {response[2], response[3], response[4], response[5]};
      if (status != 3 && response[0][15:12] != 4'd0)
        fail($sformatf("response hop count %0d, expected 0", response[0][15:12]));
      if (response_address != address)
        fail($sformatf("response address %04h, request address %04h", response_address, address));
      if (write && status == 0 && read_data != data)
        fail($sformatf("write response to %04h carries %h, written %h", address, read_data, data));
      if (verbose)
        $display("%0.3f ns: hop %0d %s %04h data %h status %0d", $realtime, target,
                 access_name(write), address, write ? data : read_data, status);
    end

    if (timed_jump)
      time_jump_until = $realtime + TIME_JUMP_HOLD_NS;
    if (write && target == 0 && status == 0 && answered) begin
      if (address == ADDRESS_CONTROL) begin
        if (data[4]) begin
          steering_until = 1.0e30;
          stop_time_tracking();
        end else if (steering_until > $realtime)
          steering_until = $realtime + TIME_JUMP_HOLD_NS;
      end
      if (address == ADDRESS_TIME_INC) begin
        time_increment = data[39:0];
        stop_time_tracking();
      end
    end
    @(negedge ring_clk);
  endtask

  // script commands
  function automatic void count_attributed(bit matched);
    if (current_channel < 0 || current_channel > 127)
      return;
    attributed_reads[current_channel]++;
    if (!matched)
      attributed_misses[current_channel]++;
  endfunction

  task automatic command_write(logic [15:0] address, logic [63:0] data);
    int status;
    logic [63:0] read_data;
    bit answered;
    ring_access(hop, 1, address, data, status, read_data, answered);
    if (answered && status != 0)
      fail($sformatf("write %04h at hop %0d answered status %0d", address, hop, status));
  endtask

  task automatic command_read(logic [15:0] address, logic [63:0] expected, logic [63:0] mask);
    int status;
    logic [63:0] read_data;
    bit answered;
    bit matched;
    ring_access(hop, 0, address, '0, status, read_data, answered);
    matched = answered && status == 0 && (read_data & mask) == (expected & mask);
    if (answered && status != 0)
      fail($sformatf("read %04h at hop %0d answered status %0d", address, hop, status));
    else if (answered && !matched)
      fail($sformatf("read %04h at hop %0d gave %h, expected %h under mask %h (differs in %h)",
                     address, hop, read_data, expected, mask, (read_data ^ expected) & mask));
    count_attributed(matched);
  endtask

  task automatic command_status(logic [15:0] address, int expected);
    int status;
    logic [63:0] read_data;
    bit answered;
    ring_access(hop, 0, address, '0, status, read_data, answered);
    if (answered && status != expected)
      fail($sformatf("read %04h at hop %0d answered status %0d, expected %0d", address, hop, status, expected));
  endtask

  task automatic command_write_status(logic [15:0] address, logic [63:0] data, int expected);
    int status;
    logic [63:0] read_data;
    bit answered;
    ring_access(hop, 1, address, data, status, read_data, answered);
    if (answered && status != expected)
      fail($sformatf("write %04h at hop %0d answered status %0d, expected %0d", address, hop, status, expected));
    // every write response carries the data written, whatever its status
    if (answered && read_data != data)
      fail($sformatf("write response to %04h at hop %0d carries %h, written %h", address, hop, read_data, data));
  endtask

  task automatic command_poll(logic [15:0] address, logic [63:0] expected, logic [63:0] mask, int limit);
    int status;
    logic [63:0] read_data;
    bit answered;
    bit matched;
    matched = 0;
    for (int attempt = 0; attempt < limit && !matched; attempt++) begin
      ring_access(hop, 0, address, '0, status, read_data, answered);
      matched = answered && status == 0 && (read_data & mask) == (expected & mask);
    end
    if (!matched)
      fail($sformatf("poll of %04h at hop %0d: last answer status %0d data %h after %0d reads, expected %h under mask %h",
                     address, hop, status, read_data, limit, expected, mask));
  endtask

  task automatic command_range(logic [15:0] address, int shift, int width, longint low, longint high);
    int status;
    logic [63:0] read_data;
    bit answered;
    longint value;
    ring_access(hop, 0, address, '0, status, read_data, answered);
    value = longint'((read_data >> shift) & ((64'd1 << width) - 64'd1));
    if (answered && status != 0)
      fail($sformatf("read %04h at hop %0d answered status %0d", address, hop, status));
    else if (answered && (value < low || value > high))
      fail($sformatf("read %04h at hop %0d gave %h, bits %0d to %0d are %0d, not from %0d to %0d",
                     address, hop, read_data, shift + width - 1, shift, value, low, high));
  endtask

  // the count of a mode change's first new sample follows from the last kept one and the gap
  logic [47:0] stamp_base = '0;

  task automatic command_gap_stamp(longint last, int limit);
    int status;
    logic [63:0] gap;
    logic [63:0] stamp;
    logic [47:0] expected;
    bit answered;
    bit matched;
    ring_access(0, 0, ADDRESS_GAP, '0, status, gap, answered);
    if (!answered || status != 0) begin
      fail($sformatf("GAP read answered status %0d", status));
      return;
    end
    expected = stamp_base + 48'(last) + 48'((gap[31:0] + 64'd5) / 64'd10);
    matched = 0;
    for (int attempt = 0; attempt < limit && !matched; attempt++) begin
      ring_access(0, 0, ADDRESS_EPOCH_STAMP, '0, status, stamp, answered);
      matched = answered && status == 0 && stamp[47:0] == expected;
    end
    if (!matched)
      fail($sformatf("EPOCH_STAMP %h after %0d reads, expected %h from the last kept count %h and a gap of %0d",
                     stamp[47:0], limit, expected, stamp_base + 48'(last), gap[31:0]));
    stamp_base = expected;
  endtask

  // the dead time is the pause of core_clk beyond the new source's period
  task automatic command_dead_time();
    int status;
    logic [63:0] gap;
    bit answered;
    real measured;
    real allowed_lag_ps;
    ring_access(0, 0, ADDRESS_GAP, '0, status, gap, answered);
    measured = (time_pause_longest - time_interval_last) / (2.0 * hi_half);
    // a switch to narrow mode may lag by the dead time and four increments
    allowed_lag_ps = (real'(gap[63:32]) + 4.0) * 2000.0 * hi_half + 1.0e12 / 4294967296.0;
    if (!answered || status != 0)
      fail($sformatf("GAP read answered status %0d", status));
    else if (real'(gap[63:32]) > measured + 1.0 || real'(gap[63:32]) < measured - 1.0)
      fail($sformatf("GAP dead time %0d pll_hi cycles, time_out paused for %0.3f ns against a period of %0.3f ns",
                     gap[63:32], time_pause_longest, time_interval_last));
    else if (time_interval_last > 4.0 * hi_half && -time_window_low_ps > allowed_lag_ps)
      fail($sformatf("time_out lagged the reference by %0.1f ps in the switch to narrow mode, allowed %0.1f ps",
                     -time_window_low_ps, allowed_lag_ps));
  endtask

  // a read sent without waiting for its response
  task automatic send_read(logic [15:0] address);
    logic [15:0] flits[6];
    next_tag++;
    access_count++;
    flits[0] = {4'(hop), 2'd0, 2'd0, next_tag};
    flits[1] = address;
    for (int i = 2; i < 6; i++)
      flits[i] = '0;
    response_ready = 0;
    outstanding_tag = next_tag;
    request_outstanding = 1;
    for (int i = 0; i < 6; i++) begin
      if (i > 0)
        @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data = flits[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = '0;
  endtask

  // a ring reset while the request is on the ring loses it, and no response may follow
  task automatic command_drop_read(logic [15:0] address, int delay, int cycles);
    send_read(address);
    repeat (delay) @(negedge ring_clk);
    if (response_ready)
      fail($sformatf("the read of %04h at hop %0d was answered before the ring reset", address, hop));
    response_ready = 0;
    request_outstanding = 0;
    assert_reset("ring");
    repeat (cycles) @(negedge ring_clk);
    release_reset("ring");
    repeat (DROP_WAIT_CYCLES) @(negedge ring_clk);
  endtask

  // the reset that loses this read is scheduled beforehand; a late response fails in the monitor
  task automatic command_lost_read(logic [15:0] address, int cycles);
    send_read(address);
    repeat (cycles) @(negedge ring_clk);
    if (response_ready)
      fail($sformatf("the read of %04h at hop %0d was answered, though a ring reset should have lost it", address, hop));
    response_ready = 0;
    request_outstanding = 0;
  endtask

  task automatic command_time_track(string action, int picoseconds);
    if (action == "start") begin
      time_tracking = 1;
      time_tracked = 1;
      time_anchor_pending = 1;
      time_lag_limit_ps = 0.0;
      time_error_reported = 0;
    end else if (action == "lag") begin
      time_lag_limit_ps = real'(picoseconds);
      time_error_reported = 0;
      time_pause_longest = 0.0;
      time_window_low_ps = 0.0;
    end else if (action == "stop") begin
      stop_time_tracking();
    end else
      fail($sformatf("unknown time_track action '%s'", action));
    if (action != "stop" && !time_tracking)
      fail("time_track without a running reference");
  endtask

  task automatic command_wait_epochs(int epochs);
    int status;
    logic [63:0] read_data;
    bit answered;
    forever begin
      ring_access(0, 0, ADDRESS_EPOCH_COUNT, '0, status, read_data, answered);
      if (answered && status == 0 && read_data[31:0] >= epochs)
        break;
      if (answered && status > 1)
        fail($sformatf("EPOCH_COUNT read answered status %0d", status));
      if (adc_stopped && $realtime - adc_stop_time > ADC_IDLE_LIMIT_NS) begin
        fail($sformatf("EPOCH_COUNT is %0d, not yet %0d, %0.1f us after the samples ended",
                       read_data[31:0], epochs, ($realtime - adc_stop_time) / 1000.0));
        break;
      end
      repeat (8) @(negedge ring_clk);
    end
  endtask

  // reset ports
  int resets_scheduled = 0;

  function automatic bit reset_domain_known(string domain);
    return domain == "core" || domain == "adc" || domain == "ring";
  endfunction

  function automatic bit reset_asserted(string domain);
    if (domain == "core")
      return core_rst_n === 1'b0;
    if (domain == "adc")
      return adc_rst_n === 1'b0;
    return ring_rst_n === 1'b0;
  endfunction

  function automatic void assert_reset(string domain);
    if (domain == "core")
      core_rst_n = 0;
    else if (domain == "adc")
      adc_rst_n = 0;
    else
      ring_rst_n = 0;
  endfunction

  function automatic void release_reset(string domain);
    if (!reset_asserted(domain))
      fail($sformatf("%s reset released while not asserted", domain));
    if (domain == "core") begin
      core_rst_n = 1;
      core_release_time = $realtime;
      steering_until = -1.0;
      time_increment = TIME_INC_RESET;
    end else if (domain == "adc")
      adc_rst_n = 1;
    else begin
      ring_rst_n = 1;
      ring_release_time = $realtime;
    end
  endfunction

  task automatic command_reset(string domain, int cycles);
    if (!reset_domain_known(domain)) begin
      fail($sformatf("unknown reset domain '%s'", domain));
      return;
    end
    assert_reset(domain);
    repeat (cycles) @(negedge ring_clk);
    release_reset(domain);
  endtask

  // a change of a reset port some ring cycles ahead, so that it lands in the accesses that follow
  task automatic command_reset_edge(string domain, bit rising, int cycles);
    if (!reset_domain_known(domain)) begin
      fail($sformatf("unknown reset domain '%s'", domain));
      return;
    end
    if (cycles == 0) begin
      if (rising)
        release_reset(domain);
      else
        assert_reset(domain);
      return;
    end
    resets_scheduled++;
    fork
      automatic string scheduled_domain = domain;
      automatic bit scheduled_rising = rising;
      automatic int scheduled_cycles = cycles;
      begin
        repeat (scheduled_cycles) @(negedge ring_clk);
        if (scheduled_rising)
          release_reset(scheduled_domain);
        else
          assert_reset(scheduled_domain);
        resets_scheduled--;
      end
    join_none
  endtask

  // a reset pulse timed in picoseconds from a falling edge of ring_clk some ring cycles ahead, so that a core reset can
  // be shorter than a ring cycle, down to the specification's 16 core cycles, and a node's ring side may miss it
  task automatic command_reset_pulse(string domain, int cycles, int offset_ps, int length_ps);
    if (!reset_domain_known(domain)) begin
      fail($sformatf("unknown reset domain '%s'", domain));
      return;
    end
    if (cycles < 1 || offset_ps < 0 || length_ps < 1) begin
      fail("malformed reset_pulse");
      return;
    end
    resets_scheduled++;
    fork
      automatic string scheduled_domain = domain;
      automatic int scheduled_cycles = cycles;
      automatic real scheduled_offset = offset_ps / 1000.0;
      automatic real scheduled_length = length_ps / 1000.0;
      begin
        repeat (scheduled_cycles) @(negedge ring_clk);
        #(scheduled_offset);
        assert_reset(scheduled_domain);
        #(scheduled_length);
        release_reset(scheduled_domain);
        resets_scheduled--;
      end
    join_none
  endtask

  task automatic run_command(string text);
    string command;
    string word;
    string action;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    int number;
    int fields;
    int shift;
    int width;
    longint low;
    longint high;

    fields = $sscanf(text, "%s", command);
    if (fields < 1 || command.len() == 0 || command.getc(0) == "#")
      return;
    command_count++;

    if (command == "hop") begin
      fields = $sscanf(text, "%s %d", word, number);
      hop = number;
    end else if (command == "write") begin
      fields = $sscanf(text, "%s %h %h", word, first, second);
      if (fields != 3)
        fail("malformed write");
      else
        command_write(first[15:0], second);
    end else if (command == "read") begin
      fields = $sscanf(text, "%s %h %h %h", word, first, second, third);
      if (fields != 4)
        fail("malformed read");
      else
        command_read(first[15:0], second, third);
    end else if (command == "status") begin
      fields = $sscanf(text, "%s %h %d", word, first, number);
      if (fields != 3)
        fail("malformed status");
      else
        command_status(first[15:0], number);
    end else if (command == "write_status") begin
      fields = $sscanf(text, "%s %h %h %d", word, first, second, number);
      if (fields != 4)
        fail("malformed write_status");
      else
        command_write_status(first[15:0], second, number);
    end else if (command == "poll") begin
      fields = $sscanf(text, "%s %h %h %h %d", word, first, second, third, number);
      if (fields != 5)
        fail("malformed poll");
      else
        command_poll(first[15:0], second, third, number);
    end else if (command == "range") begin
      fields = $sscanf(text, "%s %h %d %d %d %d", word, first, shift, width, low, high);
      if (fields != 6)
        fail("malformed range");
      else
        command_range(first[15:0], shift, width, low, high);
    end else if (command == "gap_stamp") begin
      fields = $sscanf(text, "%s %d %d", word, low, number);
      if (fields != 3)
        fail("malformed gap_stamp");
      else
        command_gap_stamp(low, number);
    end else if (command == "dead_time") begin
      command_dead_time();
    end else if (command == "drop_read") begin
      fields = $sscanf(text, "%s %h %d %d", word, first, shift, number);
      if (fields != 4)
        fail("malformed drop_read");
      else
        command_drop_read(first[15:0], shift, number);
    end else if (command == "lost_read") begin
      fields = $sscanf(text, "%s %h %d", word, first, number);
      if (fields != 3)
        fail("malformed lost_read");
      else
        command_lost_read(first[15:0], number);
    end else if (command == "time_track") begin
      number = 0;
      fields = $sscanf(text, "%s %s", word, action);
      if (fields == 2 && action == "lag" && $sscanf(text, "%s %s %d", word, action, number) != 3)
        fields = 0;
      if (fields != 2)
        fail("malformed time_track");
      else
        command_time_track(action, number);
    end else if (command == "channel") begin
      fields = $sscanf(text, "%s %d", word, number);
      current_channel = number;
    end else if (command == "release_adc") begin
      adc_rst_n = 1;
    end else if (command == "adc_rate") begin
      fields = $sscanf(text, "%s %s", word, word);
      if (word == "wide")
        adc_narrow = 0;
      else if (word == "narrow")
        adc_narrow = 1;
      else
        fail($sformatf("unknown adc_rate '%s'", word));
    end else if (command == "wait_epochs") begin
      fields = $sscanf(text, "%s %d", word, number);
      command_wait_epochs(number);
    end else if (command == "wait_ring") begin
      fields = $sscanf(text, "%s %d", word, number);
      repeat (number) @(negedge ring_clk);
    end else if (command == "wait_samples") begin
      fields = $sscanf(text, "%s %d", word, number);
      wait (sample_index >= number || adc_stopped);
      if (sample_index < number)
        fail($sformatf("the samples ended after %0d lines", sample_index));
      @(negedge ring_clk);
    end else if (command == "reset") begin
      fields = $sscanf(text, "%s %s %d", word, word, number);
      if (fields != 3)
        fail("malformed reset");
      else
        command_reset(word, number);
    end else if (command == "reset_assert" || command == "reset_release") begin
      fields = $sscanf(text, "%s %s %d", word, action, number);
      if (fields != 3)
        fail($sformatf("malformed %s", command));
      else
        command_reset_edge(action, command == "reset_release", number);
    end else if (command == "reset_pulse") begin
      fields = $sscanf(text, "%s %s %d %d %d", word, action, number, shift, width);
      if (fields != 5)
        fail("malformed reset_pulse");
      else
        command_reset_pulse(action, number, shift, width);
    end else if (command == "write_spaced" || command == "pps_seen" || command == "pps_sweep") begin
      run_pps_command(text, command);
    end else if (command == "end") begin
      case_finished = 1;
    end else
      fail($sformatf("unknown command '%s'", command));
  endtask

  // ending
  function automatic int channels_passed();
    int count;
    count = 0;
    for (int c = 0; c < 128; c++)
      if (attributed_reads[c] > 0 && attributed_misses[c] == 0)
        count++;
    return count;
  endfunction

  task automatic finish_case(string reason);
    if (reason != "")
      fail(reason);
    if (pps_pending && $realtime > pps_due)
      fail("pps_out did not rise after the last new second");
    if (request_outstanding)
      fail("a ring request is still outstanding");
    if (resets_scheduled > 0)
      fail($sformatf("%0d scheduled reset changes did not happen", resets_scheduled));
    if (time_tracked)
      $display("time_out against the reference: %0.1f ps to %0.1f ps", time_error_low_ps, time_error_high_ps);
    $display("case %s: %0d commands, %0d ring accesses, %0d samples driven, %0.3f us simulated, %0d errors",
             case_name, command_count, access_count, sample_index, $realtime / 1000.0, error_count);
    $display("FIGURE channels_per_chunk %0d", channels_passed());
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic run_watchdog(real limit_ns);
    forever begin
      #(1000.0);
      if ($realtime > limit_ns)
        finish_case($sformatf("watchdog: %0.1f us simulated, still at script line %0d", $realtime / 1000.0, line_number));
    end
  endtask

  // case files
  task automatic read_samples(string path);
    int file;
    string text;
    logic [15:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(text, file) != 0)
      if ($sscanf(text, "%h", value) == 1)
        samples.push_back(value);
    $fclose(file);
  endtask

  initial begin
    int script;
    int script_lines;
    real hi_half_fs;
    longint unsigned mix;

    script_lines = 0;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    verbose = $test$plusargs("verbose");

    // periods: pll_lo is pll_hi divided by three, at a phase chosen by the seed
    hi_half_fs = $floor(period_ns * 1.0e6 / 2.0 + 0.5);
    hi_half = hi_half_fs / 1.0e6;
    lo_half = 3.0 * hi_half;
    core_period_seen = 2.0 * hi_half;
    mix = (longint'(seed) * 64'd2654435761) & 64'hffff_ffff;
    lo_phase = $floor(real'(mix) / 4294967296.0 * 2.0 * lo_half * 1000.0) / 1000.0;

    for (int c = 0; c < 128; c++) begin
      attributed_reads[c] = 0;
      attributed_misses[c] = 0;
    end
    if (case_name == "") begin
      fail("no +case=NAME given");
      finish_case("");
    end
    read_samples({case_root, "/", case_name, "/samples.hex"});
    script = $fopen({case_root, "/", case_name, "/script.txt"}, "r");
    if (script == 0)
      finish_case($sformatf("cannot open %s/%s/script.txt", case_root, case_name));
    while ($fgets(line_text, script) != 0)
      script_lines++;
    $fclose(script);
    script = $fopen({case_root, "/", case_name, "/script.txt"}, "r");
    $display("case %s: %0d samples, pll_hi %0.4f ns, pll_lo phase %0.3f ns, seed %0d",
             case_name, samples.size(), 2.0 * hi_half, lo_phase, seed);

    fork
      run_pll_hi();
      run_pll_lo();
      run_ring_clk();
      run_converter();
      run_watchdog(watchdog_us > 0.0 ? watchdog_us * 1000.0
                   : (samples.size() + 4) * 60.0 * hi_half * ADC_SLOW + script_lines * 2000.0 + 500000.0);
    join_none

    // power-on reset, with a few idle ring cycles so that an access right after a reset is left to the reset cases
    repeat (8) @(negedge ring_clk);
    core_rst_n = 1;
    ring_rst_n = 1;
    core_release_time = $realtime;
    ring_release_time = $realtime;
    repeat (4) @(negedge ring_clk);

    // script
    while (!case_finished && $fgets(line_text, script) != 0) begin
      line_number++;
      run_command(line_text);
    end
    $fclose(script);
    if (!case_finished)
      fail("script ended without 'end'");
    finish_case("");
  end
endmodule
