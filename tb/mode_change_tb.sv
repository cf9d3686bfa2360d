module mode_change_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam int CHANGES = 4;
  localparam int RING_TIMEOUT_CYCLES = 1000;
  localparam int ERROR_PRINT_LIMIT = 60;
  localparam int TRACKED_CHANNELS = 8;
  localparam int LOCK_EPOCHS = 12;
  localparam int SETTLE_EPOCHS = 3;
  localparam real ADC_SLOW = 1.00002;
  localparam real CHANGE_LIMIT_NS = 400000.0;
  localparam int CHUNK_CYCLES = 10240;
  localparam real TIME_STEP_LIMIT_NS = 3.0;
  localparam real PHASE_SLACK_CHIPS = 16.0 / 2048.0;
  localparam int DIFFERENCE_SLACK = 512;
  localparam logic [63:0] CONTROL_LOOPS = 64'h0d;
  localparam logic [63:0] WORD0_FIXED = 64'h4000_0000_0000_0000;
  localparam logic [63:0] WORD1_FIXED = 64'hbfff_ffff_0000_0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_EPOCH_CHUNKS = 16'h0003;
  localparam logic [15:0] ADDRESS_EPOCH_COUNT = 16'h0004;
  localparam logic [15:0] ADDRESS_GAP = 16'h0007;
  localparam logic [15:0] ADDRESS_CARRIER_GAIN = 16'h0008;
  localparam logic [15:0] ADDRESS_TIME_INC = 16'h000d;
  localparam logic [15:0] ADDRESS_TIME_NOW = 16'h0010;
  localparam logic [15:0] ADDRESS_STAGE_WORD0 = 16'h0011;
  localparam logic [15:0] ADDRESS_STAGE_WORD1 = 16'h0012;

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

  // the glitch-free mux output, ahead of the test clock mux; a routed netlist keeps only the mux's output gate
`ifdef NETLIST
  wire core_clock = dut.\u_clock_reset.u_glitch_free_mux.u_output .Y;
`else
  wire core_clock = dut.u_clock_reset.u_glitch_free_mux.clock;
`endif

  // run settings
  string case_name = "mode_change";
  string case_root = "tests/cases";
  int seed = 1;
  real period_ns = 0.8146;
  real watchdog_us = 20000.0;
  string check_log = "";
  string check_command = "python3 model/mode_change_check.py";
  bit verbose = 0;

  real hi_half;
  real lo_half;
  real lo_phase;
  real ring_period = 20.0;
  bit adc_narrow = 0;

  int error_count = 0;
  int line_number = 0;
  string phase_name = "setup";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT)
      $display("ERROR at %0.3f ns, %s: %s", $realtime, phase_name, message);
    if (error_count == ERROR_PRINT_LIMIT)
      $display("further errors are counted but not printed");
  endfunction

  function automatic string mode_name(bit narrow);
    if (narrow)
      return "narrow";
    return "wide";
  endfunction

  function automatic real sample_period();
    return 20.0 * hi_half;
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

  // converter: each edge takes the line nearest its time since the converter reset ended, in periods of the
  // converter's own wide-mode clock, so that wide-mode edges take consecutive lines
  logic [15:0] samples[$];
  realtime adc_release_time = -1.0;
  int last_line = 0;
  int line_now = 0;
  bit samples_exhausted = 0;
  real edge_time[$];
  int edge_line[$];

  task automatic run_converter();
    real period;
    realtime next_edge;
    longint line;
    adc_data = samples.size() > 0 ? samples[0] : '0;
    #(3.3);
    forever begin
      period = (adc_narrow ? 3.0 : 1.0) * sample_period() * ADC_SLOW;
      adc_clk = 1;
      if (adc_release_time >= 0.0) begin
        edge_time.push_back($realtime);
        edge_line.push_back(line_now);
      end
      next_edge = $realtime + period;
      #(1.5);
      if (adc_release_time >= 0.0) begin
        line = longint'($floor((next_edge - adc_release_time) / (sample_period() * ADC_SLOW) + 0.5));
        if (line >= samples.size()) begin
          if (!samples_exhausted)
            fail($sformatf("the sample file ends at line %0d", samples.size()));
          samples_exhausted = 1;
          adc_data = '0;
          line_now = -1;
        end else begin
          adc_data = samples[line];
          last_line = int'(line);
          line_now = int'(line);
        end
      end
      #(period / 2.0 - 1.5);
      adc_clk = 0;
      #(period / 2.0);
    end
  endtask

  // core clock pulses
  function automatic string edge_name(logic level);
    if (level)
      return "low before a rising edge";
    return "high before a falling edge";
  endfunction

  realtime core_edge_time = -1.0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  real longest_stop = 0.0;

  always @(core_clock) begin
    real width;
    width = $realtime - core_edge_time;
    if ($isunknown(core_clock)) begin
      if (core_rst_n === 1'b1)
        fail("core clock unknown");
    end else if (core_edge_time >= 0.0) begin
      if (width < hi_half - 0.000001)
        fail($sformatf("core clock pulse of %0.4f ns, %s", width, edge_name(core_clock)));
      if (core_clock && width < shortest_low)
        shortest_low = width;
      if (!core_clock && width < shortest_high)
        shortest_high = width;
      if (core_clock && width > longest_stop)
        longest_stop = width;
    end
    core_edge_time = $realtime;
  end

  // timescale against a reference that counts pll_hi cycles
  logic [39:0] time_increment = 40'h37fa8d65b;
  logic [95:0] reference_time;
  bit reference_running = 0;
  real time_error_ns;
  real time_error_low;
  real time_error_high;

  always @(posedge pll_hi)
    if (reference_running)
      reference_time = reference_time + {56'd0, time_increment};

  always @(time_out) begin
    logic signed [63:0] difference;
    if (reference_running && !$isunknown(time_out)) begin
      difference = time_out - reference_time[95:32];
      time_error_ns = real'(difference) * 1.0e9 / 4294967296.0;
      if (time_error_ns < time_error_low)
        time_error_low = time_error_ns;
      if (time_error_ns > time_error_high)
        time_error_high = time_error_ns;
    end
  end

  task automatic start_reference();
    @(time_out);
    reference_time = {time_out, 32'h8000_0000};
    time_error_ns = 0.0;
    time_error_low = 0.0;
    time_error_high = 0.0;
    reference_running = 1;
  endtask

  task automatic open_time_window();
    time_error_low = time_error_ns;
    time_error_high = time_error_ns;
  endtask

  // ring output monitor
  logic [15:0] packet[6];
  int packet_length = 0;
  logic [15:0] response[6];
  bit response_ready = 0;
  bit request_outstanding = 0;
  logic [7:0] outstanding_tag = '0;

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      packet_length = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (packet_length < 6)
        packet[packet_length] = ring_out_data;
      else if (packet_length == 6)
        fail("ring_out packet longer than six flits");
      packet_length++;
      if (packet_length == 6) begin
        if (packet[0][11:10] != 2'd2)
          fail($sformatf("ring_out carried a request, flit 0 %04h", packet[0]));
        else if (!request_outstanding || packet[0][7:0] != outstanding_tag)
          fail($sformatf("ring_out response with tag %02h, none outstanding with that tag", packet[0][7:0]));
        else begin
          response = packet;
          response_ready = 1;
          request_outstanding = 0;
        end
      end
    end else begin
      if (packet_length > 0 && packet_length < 6)
        fail($sformatf("ring_out packet of %0d flits", packet_length));
      packet_length = 0;
    end
  end

  // ring host
  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  logic [7:0] next_tag = '0;
  int hop = 0;
  int access_count = 0;
  int lost_count = 0;
  int bad_status_count = 0;
  int longest_access = 0;

  task automatic ring_access(input int target, input bit write, input logic [15:0] address,
                             input logic [63:0] data, output int status, output logic [63:0] read_data);
    logic [15:0] flits[6];
    int waited;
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
    if (waited + 7 > longest_access)
      longest_access = waited + 7;

    status = -1;
    read_data = '0;
    if (!response_ready) begin
      request_outstanding = 0;
      lost_count++;
      fail($sformatf("lost access: no response within %0d ring cycles to the %s of %04h at hop %0d",
                     RING_TIMEOUT_CYCLES, access_name(write), address, target));
    end else begin
      response_ready = 0;
      status = int'(response[0][9:8]);
      read_data = {response[2], response[3], response[4], response[5]};
      if (response[1] != address)
        fail($sformatf("response address %04h, request address %04h", response[1], address));
      if (write && status == 0 && read_data != data)
        fail($sformatf("write response to %04h carries %h, written %h", address, read_data, data));
      if (verbose)
        $display("%0.3f ns: hop %0d %s %04h data %h status %0d", $realtime, target,
                 access_name(write), address, write ? data : read_data, status);
    end
    @(negedge ring_clk);
  endtask

  // top register access; no core reset is applied, so every answer must be status 0
  task automatic top_read(input logic [15:0] address, output logic [63:0] read_data);
    int status;
    ring_access(0, 0, address, '0, status, read_data);
    if (status > 0) begin
      bad_status_count++;
      fail($sformatf("read of %04h answered status %0d", address, status));
    end
  endtask

  task automatic top_write(input logic [15:0] address, input logic [63:0] data);
    int status;
    logic [63:0] read_data;
    ring_access(0, 1, address, data, status, read_data);
    if (status > 0) begin
      bad_status_count++;
      fail($sformatf("write of %04h answered status %0d", address, status));
    end
  endtask

  // values written by the setup script
  logic [63:0] context_written[128][2];
  logic [63:0] signal_b_written[4];
  logic [63:0] control_written = '0;
  logic [63:0] carrier_gain_written = '0;
  int chunks_wide = 1;
  int chunks_narrow = 1;

  function automatic void note_write(logic [15:0] address, logic [63:0] data);
    if (address >= 16'h1000 && address < 16'h1100)
      context_written[address[7:1]][address[0]] = data;
    else if (address >= 16'h0021 && address <= 16'h0027 && address[0])
      signal_b_written[address[2:1]] = data;
    else if (address == ADDRESS_CONTROL)
      control_written = data;
    else if (address == ADDRESS_CARRIER_GAIN)
      carrier_gain_written = data;
    else if (address == ADDRESS_TIME_INC)
      time_increment = data[39:0];
    else if (address == ADDRESS_EPOCH_CHUNKS) begin
      chunks_wide = data[7:0] == 0 ? 1 : int'(data[7:0]);
      chunks_narrow = data[15:8] == 0 ? 1 : int'(data[15:8]);
    end
  endfunction

  // context checks
  int context_reads = 0;
  int context_mismatches = 0;
  int unlocked_reads = 0;

  function automatic string flag_name(int word);
    if (word == 0)
      return "carrier";
    return "code";
  endfunction

  function automatic bit check_context(int channel, int word, logic [63:0] value, bit need_lock);
    logic [63:0] fixed;
    bit locked;
    fixed = word == 0 ? WORD0_FIXED : WORD1_FIXED;
    context_reads++;
    if ((value & fixed) != (context_written[channel][word] & fixed)) begin
      context_mismatches++;
      fail($sformatf("context %0d word %0d is %h, fields other than phase, Doppler and lock differ from %h in %h",
                     channel, word, value, context_written[channel][word],
                     (value ^ context_written[channel][word]) & fixed));
    end
    locked = word == 0 ? value[63] : value[62];
    if (need_lock && !locked) begin
      unlocked_reads++;
      fail($sformatf("channel %0d %s lock flag clear (word %0d %h)", channel, flag_name(word), word, value));
    end
    return locked;
  endfunction

  int check_file = 0;

  // deliberate bug for mode-change-bad: the first write to the word of the chosen context read, from the read's
  // start on, is undone in the memory model, so that the channel loses one store
  int lose_read = 0;
  int lose_channel = 0;
  int lose_word = 0;
  bit lose_armed = 0;
  bit lose_pending = 0;
  bit lose_done = 0;
  realtime lose_armed_time = 0;
  logic [63:0] lose_kept;

`ifndef NETLIST
  always @(negedge core_clock) begin
    if (lose_pending) begin
      if (lose_word == 0)
        dut.u_context_ram0.u_macro.mem[lose_channel] = lose_kept;
      else
        dut.u_context_ram1.u_macro.mem[lose_channel] = lose_kept;
      lose_pending = 0;
      lose_done = 1;
      $display("planted bug: a write of channel %0d word %0d undone at %0.3f ns, armed by context read %0d at %0.3f ns",
               lose_channel, lose_word, $realtime, lose_read, lose_armed_time);
    end else if (lose_armed && dut.context_enable[lose_word] && dut.context_write[lose_word]
                 && dut.context_address == 7'(lose_channel)) begin
      lose_kept = lose_word == 0 ? dut.u_context_ram0.u_macro.mem[lose_channel]
                                 : dut.u_context_ram1.u_macro.mem[lose_channel];
      lose_armed = 0;
      lose_pending = 1;
    end
  end
`endif

  task automatic read_context(int channel, int word, bit need_lock, output bit locked);
    logic [63:0] value;
    realtime start;
    start = $realtime;
    if (lose_read > 0 && context_reads + 1 == lose_read) begin
      lose_channel = channel;
      lose_word = word;
      lose_armed = 1;
      lose_armed_time = start;
    end
    top_read(16'h1000 + 16'(2 * channel + word), value);
    locked = check_context(channel, word, value, need_lock);
    if (check_file != 0)
      $fdisplay(check_file, "read %0.3f %0.3f %0d %0d %h", start, $realtime, channel, word, value);
  endtask

  // busy traffic between the steps of the test
  int filler_step = 0;
  int filler_channel = 0;
  logic [63:0] stage_pattern = 64'h0123_4567_89ab_cdef;

  task automatic filler_access();
    logic [63:0] value;
    bit locked;
    case (filler_step % 6)
      0: top_write(ADDRESS_STAGE_WORD0, stage_pattern);
      1: begin
        top_read(ADDRESS_STAGE_WORD0, value);
        if (value != stage_pattern)
          fail($sformatf("STAGE_WORD0 reads %h after a write of %h", value, stage_pattern));
        stage_pattern = {stage_pattern[62:0], stage_pattern[63] ^ stage_pattern[60]};
      end
      2: begin
        read_context(filler_channel, filler_step / 6 % 2, 0, locked);
        if (filler_step / 6 % 2 == 1)
          filler_channel = (filler_channel + 37) % 128;
      end
      3: top_write(ADDRESS_CARRIER_GAIN, carrier_gain_written);
      4: top_read(ADDRESS_TIME_NOW, value);
      default: top_write(ADDRESS_STAGE_WORD1, ~stage_pattern);
    endcase
    filler_step++;
  endtask

  task automatic read_epoch_count(output int count);
    logic [63:0] value;
    top_read(ADDRESS_EPOCH_COUNT, value);
    count = int'(value[31:0]);
  endtask

  task automatic wait_epochs_busy(int target);
    int count;
    forever begin
      read_epoch_count(count);
      if (count >= target)
        break;
      repeat (3)
        filler_access();
    end
  endtask

  // setup script
  bit script_done = 0;

  task automatic run_setup_command(string text);
    string command;
    string word;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    logic [63:0] value;
    int number;
    int status;
    int fields;
    bit matched;

    fields = $sscanf(text, "%s", command);
    if (fields < 1 || command.len() == 0 || command.getc(0) == "#")
      return;
    if (command == "hop") begin
      fields = $sscanf(text, "%s %d", word, number);
      hop = number;
    end else if (command == "write") begin
      fields = $sscanf(text, "%s %h %h", word, first, second);
      ring_access(hop, 1, first[15:0], second, status, value);
      if (status != 0)
        fail($sformatf("setup write %04h answered status %0d", first[15:0], status));
      if (hop == 0)
        note_write(first[15:0], second);
    end else if (command == "read") begin
      fields = $sscanf(text, "%s %h %h %h", word, first, second, third);
      ring_access(hop, 0, first[15:0], '0, status, value);
      if (status != 0 || (value & third) != (second & third))
        fail($sformatf("setup read %04h gave status %0d data %h, expected %h under %h",
                       first[15:0], status, value, second, third));
    end else if (command == "status") begin
      fields = $sscanf(text, "%s %h %d", word, first, number);
      ring_access(hop, 0, first[15:0], '0, status, value);
      if (status != number)
        fail($sformatf("setup read %04h answered status %0d, expected %0d", first[15:0], status, number));
    end else if (command == "poll") begin
      fields = $sscanf(text, "%s %h %h %h %d", word, first, second, third, number);
      matched = 0;
      for (int attempt = 0; attempt < number && !matched; attempt++) begin
        ring_access(hop, 0, first[15:0], '0, status, value);
        matched = status == 0 && (value & third) == (second & third);
      end
      if (!matched)
        fail($sformatf("setup poll of %04h did not match", first[15:0]));
    end else if (command == "release_adc") begin
      adc_rst_n = 1;
      adc_release_time = $realtime;
    end else if (command == "adc_rate") begin
      fields = $sscanf(text, "%s %s", word, word);
      adc_narrow = word == "narrow";
    end else if (command == "wait_ring") begin
      fields = $sscanf(text, "%s %d", word, number);
      repeat (number) @(negedge ring_clk);
    end else if (command == "wait_epochs") begin
      fields = $sscanf(text, "%s %d", word, number);
      wait_epochs_busy(number);
    end else if (command == "channel") begin
    end else if (command == "end") begin
      script_done = 1;
    end else
      fail($sformatf("setup command '%s' is not supported here", command));
  endtask

  // per change results
  typedef struct {
    bit to_narrow;
    realtime request_time;
    realtime switch_time;
    realtime done_time;
    int epoch_at_switch;
    logic [31:0] gap;
    logic [31:0] dead_time;
    real stop_ns;
    real short_high;
    real short_low;
    real time_step;
    int accesses;
    int longest_access;
    int lost;
    int bad_status;
    int mismatches;
    int tracked_unlocked;
    real phase_error;
    int phase_misses;
    int locked_channels;
  } change_result_t;

  change_result_t results[CHANGES];
  int changes_done = 0;
  real change_limit_ns = CHANGE_LIMIT_NS;
  int tracked[TRACKED_CHANNELS];

  function automatic int angle_between(int a, int b);
    return int'($signed(16'(a - b)));
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  // code phase continuity from the phase history around the change
  task automatic check_history(int index, int epoch, int step_old, int step_new, int chunks_old, int chunks_new,
                               logic [31:0] gap);
    logic [63:0] entry;
    longint phase[6];
    int difference[6];
    longint modulus;
    longint delta[5];
    real rate;
    real predicted;
    real error;
    real spread;
    real slack;
    int advance;
    int channel;
    int type_number;
    int difference_spread;
    int difference_error;
    int difference_mean;

    advance = (int'(gap) + 5) / 10 - step_old;
    for (int k = 0; k < TRACKED_CHANNELS; k++) begin
      channel = tracked[k];
      type_number = int'(context_written[channel][1][37:36]);
      modulus = (longint'(signal_b_written[type_number][11:0]) + 1) * 2048;
      for (int e = 0; e < 6; e++) begin
        top_read(16'h2000 + 16'(128 * ((epoch - 3 + e) % 16) + channel), entry);
        phase[e] = longint'(entry[38:16]);
        difference[e] = int'($signed(entry[15:0]));
      end
      for (int e = 0; e < 5; e++)
        delta[e] = (phase[e + 1] - phase[e] + modulus) % modulus;

      // rates in 2^-11 chip per wide sample from the steady epochs on each side
      rate = (real'(delta[0] + delta[1]) / (2048.0 * chunks_old * step_old)
              + real'(delta[3] + delta[4]) / (2048.0 * chunks_new * step_new)) / 2.0;
      predicted = rate * (advance + 1024 * chunks_new * step_new);
      error = real'(delta[2]) - predicted;
      if (error > modulus / 2)
        error -= modulus;
      if (error < -modulus / 2)
        error += modulus;
      spread = real'(delta[0] > delta[1] ? delta[0] - delta[1] : delta[1] - delta[0])
               + real'(delta[3] > delta[4] ? delta[3] - delta[4] : delta[4] - delta[3]);
      slack = 2.0 * spread + PHASE_SLACK_CHIPS * 2048.0;
      if ((error < 0.0 ? -error : error) / 2048.0 > results[index].phase_error)
        results[index].phase_error = (error < 0.0 ? -error : error) / 2048.0;
      if (error > slack || error < -slack) begin
        results[index].phase_misses++;
        fail($sformatf("channel %0d code phase steps by %0d/2048 chip across the change, %0.1f expected from the rate and the gap (slack %0.1f)",
                       channel, delta[2], predicted, slack));
      end

      // differenced phase, taken on the circle around the first epoch's value
      difference_mean = difference[0] + (angle_between(difference[1], difference[0])
                                         + angle_between(difference[2], difference[0])) / 3;
      difference_spread = 0;
      for (int e = 0; e < 3; e++)
        if (magnitude(angle_between(difference[e], int'(difference_mean))) > difference_spread)
          difference_spread = magnitude(angle_between(difference[e], int'(difference_mean)));
      for (int e = 3; e < 6; e++) begin
        difference_error = magnitude(angle_between(difference[e], int'(difference_mean)));
        if (difference_error > 4 * difference_spread + DIFFERENCE_SLACK) begin
          results[index].phase_misses++;
          fail($sformatf("channel %0d differenced phase %0d after the change, %0d before (spread %0d)",
                         channel, difference[e], int'($signed(16'(difference_mean))), difference_spread));
        end
      end
    end
  endtask

  task automatic read_all_locks(output int locked_channels);
    bit carrier;
    bit code;
    locked_channels = 0;
    for (int c = 0; c < 128; c++) begin
      read_context(c, 0, 1, carrier);
      read_context(c, 1, 1, code);
      if (carrier && code)
        locked_channels++;
    end
  endtask

  task automatic run_change(int index);
    logic [63:0] value;
    logic [63:0] control;
    bit to_narrow;
    bit switched;
    bit rewritten;
    bit locked;
    int step_old;
    int step_new;
    int epoch;
    int accesses_before;
    int lost_before;
    int bad_before;
    int mismatches_before;
    int unlocked_before;
    int track_index;

    to_narrow = index % 2 == 0;
    step_old = to_narrow ? 1 : 3;
    step_new = to_narrow ? 3 : 1;
    results[index].to_narrow = to_narrow;
    phase_name = $sformatf("change %0d to %s", index + 1, mode_name(to_narrow));
    for (int k = 0; k < TRACKED_CHANNELS; k++)
      tracked[k] = (16 * k + 5 * index + 3) % 128;

    accesses_before = access_count;
    lost_before = lost_count;
    bad_before = bad_status_count;
    mismatches_before = context_mismatches;
    unlocked_before = unlocked_reads;
    longest_access = 0;
    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
    longest_stop = 0.0;
    open_time_window();

    // request
    control = (control_written & ~64'h12) | CONTROL_LOOPS | (to_narrow ? 64'h2 : 64'h0);
    results[index].request_time = $realtime;
    top_write(ADDRESS_CONTROL, control);

    // converter follows the source that the block reports
    switched = 0;
    rewritten = 0;
    track_index = 0;
    forever begin
      top_read(ADDRESS_STATUS, value);
      if (!switched && value[1] == to_narrow) begin
        adc_narrow = to_narrow;
        switched = 1;
        results[index].switch_time = $realtime;
        read_epoch_count(epoch);
        results[index].epoch_at_switch = epoch;
      end
      if (switched && !value[2])
        break;
      if (!value[2] && !switched)
        fail($sformatf("STATUS %h shows no change in progress before the source switched", value));
      if ($realtime - results[index].request_time > change_limit_ns) begin
        fail($sformatf("change not complete after %0.1f us, STATUS %h", change_limit_ns / 1000.0, value));
        break;
      end

      // the same request again must not start a second change
      if (!rewritten && switched) begin
        top_write(ADDRESS_CONTROL, control);
        rewritten = 1;
      end

      if (switched) begin
        read_context(tracked[track_index / 2], track_index % 2, 1, locked);
        track_index = (track_index + 1) % (2 * TRACKED_CHANNELS);
      end
      filler_access();
    end
    results[index].done_time = $realtime;
    top_read(ADDRESS_GAP, value);
    results[index].gap = value[31:0];
    results[index].dead_time = value[63:32];
    if (check_file != 0)
      $fdisplay(check_file, "change %0d %0d %0d %0d", index, to_narrow, results[index].epoch_at_switch,
                results[index].gap);

    // tracked channels through the first epochs in the new mode
    while (1) begin
      int count;
      read_epoch_count(count);
      if (count >= results[index].epoch_at_switch + 3)
        break;
      read_context(tracked[track_index / 2], track_index % 2, 1, locked);
      track_index = (track_index + 1) % (2 * TRACKED_CHANNELS);
      filler_access();
    end
    results[index].tracked_unlocked = unlocked_reads - unlocked_before;
    results[index].stop_ns = longest_stop;
    results[index].short_high = shortest_high;
    results[index].short_low = shortest_low;
    results[index].time_step = time_error_high - time_error_low;
    if (time_error_high - time_error_low > TIME_STEP_LIMIT_NS)
      fail($sformatf("timescale moved by %0.3f ns against the reference across the change (%0.3f to %0.3f ns)",
                     time_error_high - time_error_low, time_error_low, time_error_high));

    check_history(index, results[index].epoch_at_switch, step_old, step_new, to_narrow ? chunks_wide : chunks_narrow,
                  to_narrow ? chunks_narrow : chunks_wide, results[index].gap);

    // settled
    wait_epochs_busy(results[index].epoch_at_switch + 3 + SETTLE_EPOCHS);
    read_all_locks(results[index].locked_channels);

    top_read(ADDRESS_STATUS, value);
    if (value[1] != to_narrow || value[2])
      fail($sformatf("STATUS %h after the change", value));

    results[index].accesses = access_count - accesses_before;
    results[index].longest_access = longest_access;
    results[index].lost = lost_count - lost_before;
    results[index].bad_status = bad_status_count - bad_before;
    results[index].mismatches = context_mismatches - mismatches_before;
  endtask

  task automatic print_results();
    $display("mode change results");
    $display(" # %6s %8s %8s %8s %5s %4s %7s %7s %7s %7s %8s %5s %4s %4s %4s %7s %6s %6s",
             "to", "request", "switched", "done", "gap", "dead", "stop", "high", "low",
             "time", "accesses", "worst", "lost", "stat", "ctx", "tracked", "phase", "locked");
    for (int i = 0; i < changes_done; i++)
      $display("%2d %6s %8.2f %8.2f %8.2f %5d %4d %7.3f %7.4f %7.4f %7.3f %8d %5d %4d %4d %4d %7d %6.4f %6d",
               i + 1, mode_name(results[i].to_narrow), results[i].request_time / 1000.0,
               results[i].switch_time / 1000.0, results[i].done_time / 1000.0, results[i].gap,
               results[i].dead_time, results[i].stop_ns, results[i].short_high, results[i].short_low,
               results[i].time_step, results[i].accesses, results[i].longest_access, results[i].lost,
               results[i].bad_status, results[i].mismatches, results[i].tracked_unlocked,
               results[i].phase_error, results[i].locked_channels);
    $display("request, switched and done in us; gap and dead time in pll_hi cycles; stop is the longest core");
    $display("clock low and high and low the shortest core clock pulses, in ns; time is the spread of time_out");
    $display("against the reference in ns; worst is the longest access in ring cycles; stat counts answers other");
    $display("than status 0; ctx counts context fields changed; tracked counts lock flags found clear on the");
    $display("tracked channels; phase is the worst code phase step error in chips; locked counts channels of 128");
  endtask

  // the converter edges that capture took, chunk by chunk, for the model: from the first edge after the converter
  // reset, and after each change from the edge nearest the last kept one plus G pll_hi periods
  function automatic real distance(real a, real b);
    return a > b ? a - b : b - a;
  endfunction

  task automatic write_chunk(int first, bit narrow);
    bit regular;
    string text;
    regular = 1;
    for (int i = 1; i < 1024; i++)
      if (edge_line[first + i] != edge_line[first] + i * (narrow ? 3 : 1))
        regular = 0;
    if (regular) begin
      $fdisplay(check_file, "chunk %0.3f %0d", edge_time[first + 1023], edge_line[first]);
    end else begin
      text = $sformatf("lines %0.3f", edge_time[first + 1023]);
      for (int i = 0; i < 1024; i++)
        text = {text, $sformatf(" %0d", edge_line[first + i])};
      $fdisplay(check_file, "%s", text);
    end
  endtask

  task automatic write_chunks();
    int first;
    int chunks;
    int epoch_start;
    int last_kept;
    int best;
    bit narrow;
    real target;
    first = 0;
    epoch_start = 0;
    narrow = 0;
    for (int s = 0; s <= changes_done; s++) begin
      if (s < changes_done)
        chunks = (results[s].epoch_at_switch - epoch_start) * (narrow ? chunks_narrow : chunks_wide);
      else
        chunks = (edge_time.size() - first) / 1024;
      if (first + 1024 * chunks > edge_time.size()) begin
        fail($sformatf("segment %0d needs %0d chunks, the converter made %0d edges", s, chunks, edge_time.size()));
        return;
      end
      $fdisplay(check_file, "segment %0d %0d %0d", s, narrow, chunks);
      for (int c = 0; c < chunks; c++)
        write_chunk(first + 1024 * c, narrow);
      if (s < changes_done) begin
        last_kept = first + 1024 * chunks - 1;
        target = edge_time[last_kept] + real'(results[s].gap) * 2.0 * hi_half;
        best = last_kept + 1;
        for (int j = last_kept + 1; j < edge_time.size() && edge_time[j] < target + 100.0; j++)
          if (distance(edge_time[j], target) < distance(edge_time[best], target))
            best = j;
        if (best >= edge_time.size() || distance(edge_time[best], target) > 4.0 * hi_half) begin
          fail($sformatf("no converter edge within two pll_hi periods of the restart that GAP %0d gives",
                         results[s].gap));
          return;
        end
        $fdisplay(check_file, "restart %0.3f %0.3f", edge_time[best], (edge_time[best] - target) / (2.0 * hi_half));
        first = best;
        epoch_start = results[s].epoch_at_switch;
        narrow = !narrow;
      end
    end
  endtask

  task automatic finish_test(string reason);
    int status;
    if (reason != "")
      fail(reason);
    print_results();
    if (lose_read > 0 && !lose_done)
      fail($sformatf("the planted write loss armed by context read %0d did not happen", lose_read));
    if (check_file != 0) begin
      write_chunks();
      $fclose(check_file);
      check_file = 0;
      $fflush();
      status = $system({check_command, " ", check_log});
      if (status != 0)
        fail($sformatf("the model's context check failed (%s %s, status %0d)", check_command, check_log, status));
    end
    $display("%0d ring accesses, %0d context reads, %0.1f us simulated, last sample line %0d of %0d, %0d errors",
             access_count, context_reads, $realtime / 1000.0, last_line, samples.size(), error_count);
    if (error_count == 0)
      $display("MODE TEST PASS");
    else
      $display("MODE TEST FAIL");
    $finish;
  endtask

  task automatic run_watchdog();
    #(watchdog_us * 1000.0);
    finish_test($sformatf("watchdog: %0.1f us simulated", watchdog_us));
  endtask

  initial begin
    int file;
    string text;
    logic [15:0] value;
    real hi_half_fs;
    longint unsigned mix;
    int locked_channels;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("check_log=%s", check_log));
    void'($value$plusargs("check_command=%s", check_command));
    void'($value$plusargs("lose_read=%d", lose_read));
    verbose = $test$plusargs("verbose");

    hi_half_fs = $floor(period_ns * 1.0e6 / 2.0 + 0.5);
    hi_half = hi_half_fs / 1.0e6;
    lo_half = 3.0 * hi_half;
    mix = (longint'(seed) * 64'd2654435761) & 64'hffff_ffff;
    lo_phase = $floor(real'(mix) / 4294967296.0 * 2.0 * lo_half * 1000.0) / 1000.0;
    if (check_log == "")
      check_log = $sformatf("/tmp/%s_%0d.check", case_name, seed);
`ifdef NETLIST
    if (lose_read > 0)
      finish_test("the planted write loss needs the RTL's memory models");
`endif

    file = $fopen({case_root, "/", case_name, "/samples.hex"}, "r");
    if (file == 0)
      finish_test($sformatf("cannot open %s/%s/samples.hex", case_root, case_name));
    while ($fgets(text, file) != 0)
      if ($sscanf(text, "%h", value) == 1)
        samples.push_back(value);
    $fclose(file);
    for (int c = 0; c < 128; c++) begin
      context_written[c][0] = '0;
      context_written[c][1] = '0;
    end
    for (int t = 0; t < 4; t++)
      signal_b_written[t] = '0;
    for (int i = 0; i < CHANGES; i++)
      results[i] = '{default: 0};

    fork
      run_pll_hi();
      run_pll_lo();
      run_ring_clk();
      run_converter();
      run_watchdog();
    join_none

    // power-on reset, with a few idle ring cycles so that an access right after a reset is left to the reset cases
    repeat (8) @(negedge ring_clk);
    core_rst_n = 1;
    ring_rst_n = 1;
    repeat (4) @(negedge ring_clk);

    file = $fopen({case_root, "/", case_name, "/script.txt"}, "r");
    if (file == 0)
      finish_test($sformatf("cannot open %s/%s/script.txt", case_root, case_name));
    while (!script_done && $fgets(text, file) != 0) begin
      line_number++;
      run_setup_command(text);
    end
    $fclose(file);
    if (adc_release_time < 0.0)
      finish_test("the setup script does not release the converter");
    change_limit_ns = CHANGE_LIMIT_NS + 2.0 * hi_half * CHUNK_CYCLES * (chunks_wide > 3 * chunks_narrow ? chunks_wide
                                                                          : 3 * chunks_narrow);

    // every context read and the chunks that capture took go to the model at the end
    check_file = $fopen(check_log, "w");
    if (check_file == 0)
      finish_test($sformatf("cannot write %s", check_log));
    $fdisplay(check_file, "case %s/%s", case_root, case_name);

    // lock in wide mode
    phase_name = "lock in wide mode";
    start_reference();
    wait_epochs_busy(LOCK_EPOCHS);
    read_all_locks(locked_channels);
    $display("%0.2f us: %0d of 128 channels locked in wide mode before the first change", $realtime / 1000.0,
             locked_channels);

    for (int i = 0; i < CHANGES; i++) begin
      run_change(i);
      changes_done++;
    end
    phase_name = "end";
    finish_test("");
  end
endmodule
