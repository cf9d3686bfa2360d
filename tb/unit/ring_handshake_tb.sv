`timescale 1ps / 100fs

module ring_handshake_tb;
  import mica_pkg::*;

  localparam real RING_PERIOD = 20000.0;
  localparam real WIDE_PERIOD = 814.6;
  localparam real NARROW_PERIOD = 2443.8;
  localparam logic [63:0] RESET_VALUE = 64'h0000_0000_2000_0000;
  localparam int ACCESS_BOUND = 40;
  localparam int MAX_ACCESSES = 16384;
  localparam int RESET_LENGTHS [10] = '{16, 17, 19, 22, 26, 30, 36, 44, 52, 60};

  // where the core reset falls
  localparam int WAITING = 0;
  localparam int ISSUED = 1;
  localparam int ACKNOWLEDGED = 2;
  localparam int ANSWERED = 3;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic send = 1'b0;
  logic done;
  logic core_ready;
  logic [1:0] done_status;
  logic [63:0] done_data;
  logic request_valid;
  logic response_valid = 1'b0;
  logic [1:0] response_status = STATUS_DONE;
  logic [63:0] response_data = '0;

  real core_period = WIDE_PERIOD;
  int seed = 1;
  int errors = 0;
  int passed = 0;
  int failed = 0;

  ring_handshake dut (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .send            (send),
    .done            (done),
    .core_ready      (core_ready),
    .done_status     (done_status),
    .done_data       (done_data),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .request_valid   (request_valid),
    .response_valid  (response_valid),
    .response_status (response_status),
    .response_data   (response_data)
  );

  initial begin
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #(1234.5);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // register model: the write lands write_delay cycles after the request, the response response_delay cycles after
  int access_id = 0;
  logic [63:0] write_value = '0;
  logic [63:0] register_value = RESET_VALUE;
  int write_delay = 1;
  int response_delay = 2;
  int age = -1;
  int taken_id = 0;
  logic [63:0] taken_value = '0;
  int write_count [MAX_ACCESSES];
  realtime write_time [MAX_ACCESSES];
  int overlaps = 0;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      register_value <= RESET_VALUE;
      response_valid <= 1'b0;
      age = -1;
    end else begin
      response_valid <= 1'b0;
      if (request_valid === 1'b1) begin
        if (age >= 0) begin
          overlaps++;
        end
        age = 0;
        taken_id = access_id;
        taken_value = write_value;
      end else if (age >= 0) begin
        age++;
      end
      if (age >= 0 && age == write_delay) begin
        register_value <= taken_value;
        write_count[taken_id]++;
        write_time[taken_id] = $realtime;
      end
      if (age >= 0 && age == response_delay) begin
        response_valid <= 1'b1;
        response_status <= STATUS_DONE;
        response_data <= taken_value;
        age = -1;
      end
    end
  end

  // ring side seen as the node sees it
  bit ready_fell = 1'b0;
  bit access_open = 1'b0;
  bit access_done = 1'b0;
  bit ring_reset_taken = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_reset_taken = 1'b1;
    end
  end

  always @(negedge core_ready) begin
    if (ring_rst_n === 1'b1) begin
      ready_fell = 1'b1;
    end
  end

  // the node takes done_status and done_data at the first ring edge at which done is high, so from the rise
  // of the acknowledge until that edge, or until a ring edge without a request, the held answer must not change
  realtime acknowledge_rise = 0.0;
  bit answer_in_flight = 1'b0;
  int held_rewrites = 0;
  realtime held_rewrite_after = 0.0;

  always @(posedge dut.acknowledge_level) begin
    acknowledge_rise = $realtime;
    answer_in_flight = 1'b1;
  end

  always @(posedge ring_clk) begin
    if (done === 1'b1 || dut.request_level !== 1'b1) begin
      answer_in_flight = 1'b0;
    end
  end

  always @(dut.held_status or dut.held_data) begin
    if (answer_in_flight && $realtime > acknowledge_rise) begin
      held_rewrites++;
      held_rewrite_after = $realtime - acknowledge_rise;
    end
  end

  // one write as the node makes it: status 1 while core_ready is low, else the handshake's answer; a ring reset loses it
  task automatic access(input int id, input logic [63:0] value, output int status, output logic [63:0] data,
                        output bit answered, output bit lost, output int cycles);
    answered = 1'b0;
    lost = 1'b0;
    status = -1;
    data = '0;
    cycles = 0;
    access_done = 1'b0;
    @(negedge ring_clk);
    access_id = id;
    write_value = value;
    ring_reset_taken = 1'b0;
    if (!ring_rst_n) begin
      lost = 1'b1;
      return;
    end
    if (!core_ready) begin
      status = int'(STATUS_NOT_READY);
      answered = 1'b1;
      access_done = 1'b1;
      return;
    end
    access_open = 1'b1;
    send = 1'b1;
    while (!answered && !lost && cycles < ACCESS_BOUND) begin
      @(negedge ring_clk);
      cycles++;
      if (ring_reset_taken) begin
        lost = 1'b1;
      end else if (!core_ready) begin
        status = int'(STATUS_NOT_READY);
        answered = 1'b1;
      end else if (done) begin
        status = int'(done_status);
        data = done_data;
        answered = 1'b1;
      end
    end
    send = 1'b0;
    access_open = 1'b0;
    access_done = 1'b1;
  endtask

  function automatic logic [63:0] value_of(input int id);
    return {32'h7e0d_c9f6, 32'(id)};
  endfunction

  task automatic ring_gap();
    repeat (12 + $urandom % 8) @(negedge ring_clk);
  endtask

  int next_id = 1;

  function automatic int new_id();
    if (next_id >= MAX_ACCESSES) begin
      $fatal(1, "more than %0d accesses", MAX_ACCESSES);
    end
    next_id++;
    return next_id - 1;
  endfunction

  task automatic trial_error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s", text);
    end
  endtask

  // a later write with no reset must be done once with status 0
  task automatic follow_up(output bit ok);
    int id;
    int status;
    logic [63:0] data;
    bit answered;
    bit lost;
    int cycles;

    ok = 1'b1;
    ring_gap();
    wait (core_ready === 1'b1);
    id = new_id();
    write_delay = $urandom % 3;
    response_delay = write_delay + $urandom % 3;
    access(id, value_of(id), status, data, answered, lost, cycles);
    #(4.0 * core_period);
    if (!answered || status != int'(STATUS_DONE) || data !== value_of(id) || write_count[id] != 1
        || register_value !== value_of(id)) begin
      ok = 1'b0;
      trial_error($sformatf("later write %0d: answered %0d status %0d data %h, %0d writes, register %h",
                            id, answered, status, data, write_count[id], register_value));
    end
  endtask

  // core reset sweep
  int trials [2];
  int unseen [2];
  int arrived_in_reset [2];
  int arrived_in_reset_unseen [2];
  int by_place [2][4];
  int unseen_by_place [2][4];
  int status_count [2][2];
  int written_before [2];
  int slowest [2];

  task automatic core_reset_trial(input int rate, input int length, input int offset);
    int id;
    int status;
    logic [63:0] data;
    bit answered;
    bit lost;
    int cycles;
    realtime reset_time;
    int place;
    bit arrived_late;
    bit raised_before;
    bit written_after;
    bit ok;
    bit later_ok;
    int rewrites_before;

    id = new_id();
    rewrites_before = held_rewrites;
    write_delay = $urandom % 3;
    response_delay = write_delay + $urandom % 3;
    ready_fell = 1'b0;
    reset_time = 0.0;
    place = WAITING;
    arrived_late = 1'b0;
    raised_before = 1'b0;
    wait (core_ready === 1'b1);

    // offsets count from one ring cycle before send rises, so the reset can also come before the request
    @(negedge ring_clk);
    #1;
    fork
      access(id, value_of(id), status, data, answered, lost, cycles);
      begin
        repeat (offset) @(posedge core_clk);
        #1;
        raised_before = access_done || dut.request_level;
        if (access_done) begin
          place = ANSWERED;
        end else if (dut.acknowledge_level) begin
          place = ACKNOWLEDGED;
        end else if (dut.issued || write_count[id] != 0) begin
          place = ISSUED;
        end
        arrived_late = access_open && !dut.request_seen;
        core_rst_n = 1'b0;
        reset_time = $realtime;
        repeat (length) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
      end
    join
    #(100000.0);

    ok = 1'b1;
    if (!answered || lost) begin
      ok = 1'b0;
      trial_error($sformatf("write %0d, reset of %0d cycles at %0d: no answer in %0d ring cycles",
                            id, length, offset, ACCESS_BOUND));
    end else if (status != int'(STATUS_DONE) && status != int'(STATUS_NOT_READY)) begin
      ok = 1'b0;
      trial_error($sformatf("write %0d, reset of %0d cycles at %0d: status %0d", id, length, offset, status));
    end
    if (write_count[id] > 1) begin
      ok = 1'b0;
      trial_error($sformatf("write %0d, reset of %0d cycles at %0d: done %0d times", id, length, offset,
                            write_count[id]));
    end
    // a write after the reset is right only for a request raised after it and answered with status 0
    written_after = write_count[id] != 0 && write_time[id] > reset_time;
    if (written_after && (raised_before || status != int'(STATUS_DONE))) begin
      ok = 1'b0;
      trial_error($sformatf("write %0d, reset of %0d cycles at %0d: done %.1f ns after the reset, status %0d, %s",
                            id, length, offset, (write_time[id] - reset_time) / 1000.0, status,
                            raised_before ? "raised before it" : "raised after it"));
    end
    if (register_value !== (written_after ? value_of(id) : RESET_VALUE)) begin
      ok = 1'b0;
      trial_error($sformatf("write %0d, reset of %0d cycles at %0d (%s): register %h after the reset, status %0d",
                            id, length, offset, place == WAITING ? "waiting" : place == ISSUED ? "issued" :
                            place == ACKNOWLEDGED ? "acknowledged" : "answered", register_value, status));
    end
    if (answered && status == int'(STATUS_DONE) && (write_count[id] != 1 || data !== value_of(id))) begin
      ok = 1'b0;
      trial_error($sformatf("write %0d: status 0 with %0d writes, data %h", id, write_count[id], data));
    end

    follow_up(later_ok);
    if (held_rewrites != rewrites_before) begin
      ok = 1'b0;
      trial_error($sformatf({"write %0d, reset of %0d cycles at %0d: held answer rewritten %.1f ps after its ",
                             "acknowledge rose, while the ring side may take it"}, id, length, offset,
                            held_rewrite_after));
    end
    if (ok && later_ok) begin
      passed++;
    end else begin
      failed++;
    end

    trials[rate]++;
    by_place[rate][place]++;
    if (arrived_late) begin
      arrived_in_reset[rate]++;
    end
    if (!ready_fell) begin
      unseen[rate]++;
      unseen_by_place[rate][place]++;
      if (arrived_late) begin
        arrived_in_reset_unseen[rate]++;
      end
    end
    if (answered && status >= 0 && status < 2) begin
      status_count[rate][status]++;
    end
    if (write_count[id] != 0) begin
      written_before[rate]++;
    end
    if (cycles > slowest[rate]) begin
      slowest[rate] = cycles;
    end
  endtask

  // ring reset alone: the open write is lost, done at most once, and the next one is served
  int ring_trials [2];
  int ring_lost [2];

  task automatic ring_reset_trial(input int rate, input int length, input int offset);
    int id;
    int status;
    logic [63:0] data;
    bit answered;
    bit lost;
    int cycles;
    bit ok;
    bit later_ok;
    int rewrites_before;

    id = new_id();
    rewrites_before = held_rewrites;
    write_delay = $urandom % 3;
    response_delay = write_delay + $urandom % 3;
    wait (core_ready === 1'b1);
    fork
      access(id, value_of(id), status, data, answered, lost, cycles);
      begin
        @(posedge send);
        repeat (offset) @(posedge core_clk);
        #1;
        ring_rst_n = 1'b0;
        repeat (length) @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b1;
      end
    join

    ok = 1'b1;
    if (!lost && (!answered || status != int'(STATUS_DONE))) begin
      ok = 1'b0;
      trial_error($sformatf("write %0d, ring reset at %0d: answered %0d status %0d", id, offset, answered, status));
    end
    if (write_count[id] > 1) begin
      ok = 1'b0;
      trial_error($sformatf("write %0d, ring reset at %0d: done %0d times", id, offset, write_count[id]));
    end

    follow_up(later_ok);
    if (held_rewrites != rewrites_before) begin
      ok = 1'b0;
      trial_error($sformatf("write %0d, ring reset at %0d: held answer rewritten while the ring side may take it", id,
                            offset));
    end
    if (ok && later_ok) begin
      passed++;
    end else begin
      failed++;
    end
    ring_trials[rate]++;
    if (lost) begin
      ring_lost[rate]++;
    end
  endtask

  bit timed_out = 1'b0;

  initial begin
    #(50.0e9);
    timed_out = 1'b1;
    $display("ERROR bench time-out");
    $display("ring handshake: %0d passed, %0d failed", passed, failed + 1);
    $error("ring handshake bench timed out");
    $finish;
  end

  initial begin
    int max_offset;
    bit coverage_ok;
    string name;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int i = 0; i < MAX_ACCESSES; i++) begin
      write_count[i] = 0;
      write_time[i] = 0.0;
    end

    for (int rate = 0; rate < 2; rate++) begin
      ring_rst_n = 1'b0;
      core_rst_n = 1'b0;
      repeat (3) @(posedge ring_clk);
      core_period = (rate == 0) ? WIDE_PERIOD : NARROW_PERIOD;
      repeat (3) @(posedge ring_clk);
      #1;
      ring_rst_n = 1'b1;
      core_rst_n = 1'b1;
      ring_gap();

      // offsets from the raise of send to past the answer
      max_offset = int'(130000.0 / core_period);
      for (int length_index = 0; length_index < 10; length_index++) begin
        for (int offset = 0; offset <= max_offset; offset++) begin
          core_reset_trial(rate, RESET_LENGTHS[length_index], offset);
          ring_gap();
        end
      end

      // more short resets around the core's start
      for (int i = 0; i < 300; i++) begin
        core_reset_trial(rate, 16 + $urandom % 8, $urandom % int'(25000.0 / core_period));
        ring_gap();
      end

      for (int length = 1; length <= 3; length++) begin
        for (int offset = 0; offset <= max_offset; offset += 3) begin
          ring_reset_trial(rate, length, offset);
          ring_gap();
        end
      end
    end

    $display("core reset trials at 1227.6 and 409.2 MHz: %0d and %0d", trials[0], trials[1]);
    for (int rate = 0; rate < 2; rate++) begin
      name = (rate == 0) ? "1227.6 MHz" : "409.2 MHz";
      $display("%s: waiting %0d, issued %0d, acknowledged %0d, answered %0d", name, by_place[rate][WAITING],
               by_place[rate][ISSUED], by_place[rate][ACKNOWLEDGED], by_place[rate][ANSWERED]);
      $display("%s: reset never seen by the ring side %0d (waiting %0d, issued %0d, acknowledged %0d)", name,
               unseen[rate], unseen_by_place[rate][WAITING], unseen_by_place[rate][ISSUED],
               unseen_by_place[rate][ACKNOWLEDGED]);
      $display("%s: request reaching the core side during the reset %0d, the reset never seen by the ring side %0d", name,
               arrived_in_reset[rate], arrived_in_reset_unseen[rate]);
      $display("%s: status 0 %0d, status 1 %0d, written before the reset %0d, slowest answer %0d ring cycles",
               name, status_count[rate][0], status_count[rate][1], written_before[rate], slowest[rate]);
      $display("%s: ring reset trials %0d, writes lost %0d", name, ring_trials[rate], ring_lost[rate]);
    end
    $display("register model: %0d requests while one was open", overlaps);
    $display("held answer rewritten while on its way to the ring side: %0d times", held_rewrites);

    // every place of the reset reached, and short resets unseen by the ring side in wide mode
    coverage_ok = overlaps == 0 && unseen_by_place[0][WAITING] > 0 && unseen_by_place[0][ISSUED] > 0
                  && unseen_by_place[0][ACKNOWLEDGED] > 0 && arrived_in_reset_unseen[0] > 0
                  && ring_lost[0] > 0 && ring_lost[1] > 0;
    for (int rate = 0; rate < 2; rate++) begin
      for (int place = 0; place < 4; place++) begin
        if (by_place[rate][place] == 0) begin
          coverage_ok = 1'b0;
        end
      end
    end
    if (!coverage_ok) begin
      $display("ERROR a place of the reset was not reached, or the model saw overlapping requests");
      failed++;
    end

    $display("ring handshake: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("ring handshake bench failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
