`timescale 1ps / 1ps

module mode_controller_advance_tb;

  logic core_clk = 1'b0;
  logic core_reset_n = 1'b0;
  logic mode_request_narrow = 1'b0;
  logic epoch_end = 1'b0;
  logic capture_running = 1'b1;
  logic capture_held = 1'b0;
  logic converter_ready = 1'b1;
  logic dead_time_valid = 1'b0;
  logic rate_stable = 1'b0;
  logic [31:0] gap = '0;
  logic [28:0] gap_tens = '0;
  logic gap_toggle = 1'b0;
  logic advance_done = 1'b0;
  logic narrow_request;
  logic capture_hold;
  logic rate_check;
  logic change_busy;
  logic advance_valid;
  logic [23:0] advance_samples;
  logic new_epoch_after_change;
  logic [63:0] gap_value;

  int errors = 0;

  mode_controller dut (
    .core_clk               (core_clk),
    .core_reset_n           (core_reset_n),
    .test_mode              (1'b0),
    .mode_request_narrow    (mode_request_narrow),
    .epoch_end              (epoch_end),
    .loop_idle              (1'b1),
    .advance_done           (advance_done),
    .capture_running        (capture_running),
    .capture_held           (capture_held),
    .converter_ready        (converter_ready),
    .dead_time              (8'd3),
    .dead_time_valid        (dead_time_valid),
    .rate_stable            (rate_stable),
    .gap                    (gap),
    .gap_tens               (gap_tens),
    .gap_toggle             (gap_toggle),
    .narrow_request         (narrow_request),
    .capture_hold           (capture_hold),
    .rate_check             (rate_check),
    .change_busy            (change_busy),
    .advance_valid          (advance_valid),
    .advance_samples        (advance_samples),
    .new_epoch_after_change (new_epoch_after_change),
    .gap_value              (gap_value)
  );

  // the same controller with its gate held open, compared on every edge
  logic [119:0] open_outputs;
  int gate_errors = 0;
  int gate_closed = 0;

  mode_controller open_gate (
    .core_clk               (core_clk),
    .core_reset_n           (core_reset_n),
    .test_mode              (1'b1),
    .mode_request_narrow    (mode_request_narrow),
    .epoch_end              (epoch_end),
    .loop_idle              (1'b1),
    .advance_done           (advance_done),
    .capture_running        (capture_running),
    .capture_held           (capture_held),
    .converter_ready        (converter_ready),
    .dead_time              (8'd3),
    .dead_time_valid        (dead_time_valid),
    .rate_stable            (rate_stable),
    .gap                    (gap),
    .gap_tens               (gap_tens),
    .gap_toggle             (gap_toggle),
    .narrow_request         (open_outputs[0]),
    .capture_hold           (open_outputs[1]),
    .rate_check             (open_outputs[2]),
    .change_busy            (open_outputs[3]),
    .advance_valid          (open_outputs[4]),
    .advance_samples        (open_outputs[28:5]),
    .new_epoch_after_change (open_outputs[29]),
    .gap_value              (open_outputs[93:30])
  );

  assign open_outputs[119:94] = {open_gate.old_narrow, open_gate.dead_seen, 24'd0};

  always @(negedge core_clk) begin
    if (core_reset_n === 1'b1) begin
      if (dut.change_enable === 1'b0) begin
        gate_closed++;
      end
      if ({dut.old_narrow, dut.dead_seen, 24'd0, gap_value, new_epoch_after_change, advance_samples, advance_valid,
           change_busy, rate_check, capture_hold, narrow_request} !== open_outputs) begin
        $error("gated controller differs from the open one at %0t", $time);
        gate_errors++;
      end
    end
  end

  always #407 core_clk = ~core_clk;

  task automatic cycles(input int number);
    repeat (number) @(posedge core_clk);
    #1;
  endtask

  task automatic pulse_epoch_end();
    epoch_end = 1'b1;
    cycles(1);
    epoch_end = 1'b0;
  endtask

  // one change under capture, answered at once by the other units
  task automatic change(input logic narrow, input logic [28:0] tens, input logic [23:0] expected);
    if (narrow_request === narrow) begin
      $error("bench asks for the source already selected");
      errors++;
    end
    mode_request_narrow = narrow;
    cycles(3);
    pulse_epoch_end();
    capture_held = 1'b1;
    cycles(4);
    if (narrow_request !== narrow) begin
      $error("source not requested");
      errors++;
    end
    dead_time_valid = 1'b1;
    cycles(1);
    dead_time_valid = 1'b0;
    cycles(3);
    rate_stable = 1'b1;
    cycles(4);
    rate_stable = 1'b0;
    capture_held = 1'b0;
    gap_tens = tens;
    gap = 32'(tens) * 10;
    cycles(1);
    gap_toggle = ~gap_toggle;
    for (int i = 0; i < 10 && advance_valid !== 1'b1; i++) begin
      cycles(1);
    end
    if (advance_valid !== 1'b1 || advance_samples !== expected) begin
      $error("tens %0d after narrow=%0d: A %0d, expected %0d", tens, !narrow, advance_samples, expected);
      errors++;
    end
    if (gap_value !== {32'd3, 32'(tens) * 32'd10}) begin
      $error("GAP %h", gap_value);
      errors++;
    end
    cycles(5);
    advance_done = 1'b1;
    cycles(1);
    advance_done = 1'b0;
    cycles(2);
    if (change_busy !== 1'b0) begin
      $error("change not finished");
      errors++;
    end
  endtask

  int advances = 0;
  int new_epochs = 0;
  always @(posedge core_clk) begin
    if (advance_valid === 1'b1) begin
      advances++;
    end
    if (new_epoch_after_change === 1'b1) begin
      new_epochs++;
    end
  end

  // capture held with the rate check after a change with capture stopped, whatever the converter's reset,
  // until the rate is stable
  task automatic rate_wait_ends(input string name);
    cycles(4);
    if (capture_hold !== 1'b1 || rate_check !== 1'b1) begin
      $error("%s: hold %b, rate check %b before the rate is stable", name, capture_hold, rate_check);
      errors++;
    end
    rate_stable = 1'b1;
    cycles(4);
    if (capture_hold !== 1'b0 || rate_check !== 1'b0) begin
      $error("%s: hold %b, rate check %b after the rate is stable", name, capture_hold, rate_check);
      errors++;
    end
    rate_stable = 1'b0;
  endtask

  // the source has been requested; the dead time ends the change
  task automatic stopped_tail(input logic narrow);
    int advances_before;
    int new_epochs_before;
    advances_before = advances;
    new_epochs_before = new_epochs;
    cycles(2);
    if (narrow_request !== narrow || change_busy !== 1'b1) begin
      $error("stopped change to narrow=%0d: source %b, busy %b", narrow, narrow_request, change_busy);
      errors++;
    end
    cycles(6);
    dead_time_valid = 1'b1;
    cycles(1);
    dead_time_valid = 1'b0;
    cycles(2);
    if (change_busy !== 1'b0 || capture_hold !== 1'b1 || gap_value !== {32'd3, 32'd0}) begin
      $error("stopped change to narrow=%0d: busy %b, hold %b, GAP %h", narrow, change_busy, capture_hold, gap_value);
      errors++;
    end
    if (advances != advances_before || new_epochs != new_epochs_before + 1) begin
      $error("stopped change to narrow=%0d: %0d advances, %0d new epochs", narrow, advances - advances_before,
             new_epochs - new_epochs_before);
      errors++;
    end
    rate_wait_ends($sformatf("stopped change to narrow=%0d", narrow));
  endtask

  task automatic stopped_change(input logic narrow);
    mode_request_narrow = narrow;
    stopped_tail(narrow);
  endtask

  initial begin
    cycles(5);
    core_reset_n = 1'b1;
    cycles(5);

    // A = tens - old step, zero below it, 2^24 - 1 above 24 bits
    change(1'b1, 29'd0, 24'd0);
    change(1'b0, 29'd2, 24'd0);
    change(1'b1, 29'd1, 24'd0);
    change(1'b0, 29'd3, 24'd0);
    change(1'b1, 29'd2, 24'd1);
    change(1'b0, 29'd4, 24'd1);
    change(1'b1, 29'd452, 24'd451);
    change(1'b0, 29'd1175, 24'd1172);
    change(1'b1, 29'h100_0000, 24'hff_ffff);
    change(1'b0, 29'h100_0002, 24'hff_ffff);
    change(1'b1, 29'h100_0001, 24'hff_ffff);
    change(1'b0, 29'h100_0003, 24'hff_ffff);
    change(1'b1, 29'h0ff_ffff, 24'hff_fffe);
    change(1'b0, 29'h100_0001, 24'hff_fffe);
    change(1'b1, 29'h1fff_ffff, 24'hff_ffff);
    change(1'b0, 29'h100_0000, 24'hff_fffd);

    // capture stopped and the converter in reset: only the source changes,
    // with a gap of 0 and no advance, and capture waits for the new rate
    capture_running = 1'b0;
    converter_ready = 1'b0;
    stopped_change(1'b1);
    stopped_change(1'b0);

    // capture stops while the change waits for the epoch end
    capture_running = 1'b1;
    mode_request_narrow = 1'b1;
    cycles(5);
    capture_running = 1'b0;
    stopped_tail(1'b1);
    capture_running = 1'b1;
    converter_ready = 1'b1;

    // capture stopped and the converter running: the change ends at the dead
    // time, and capture stays held until the new rate is stable
    capture_running = 1'b0;
    mode_request_narrow = 1'b0;
    cycles(8);
    dead_time_valid = 1'b1;
    cycles(1);
    dead_time_valid = 1'b0;
    cycles(4);
    if (change_busy !== 1'b0 || capture_hold !== 1'b1 || rate_check !== 1'b1) begin
      $error("stopped change with the converter running: busy %b, hold %b, rate check %b", change_busy, capture_hold,
             rate_check);
      errors++;
    end
    rate_stable = 1'b1;
    cycles(4);
    if (capture_hold !== 1'b0 || rate_check !== 1'b0) begin
      $error("stopped change: hold %b, rate check %b after the rate is stable", capture_hold, rate_check);
      errors++;
    end
    rate_stable = 1'b0;

    // a converter reset while capture waits for the rate keeps the hold
    mode_request_narrow = 1'b1;
    cycles(8);
    dead_time_valid = 1'b1;
    cycles(1);
    dead_time_valid = 1'b0;
    cycles(20);
    if (capture_hold !== 1'b1) begin
      $error("stopped change: hold %b while the rate is not yet stable", capture_hold);
      errors++;
    end
    converter_ready = 1'b0;
    rate_wait_ends("stopped change, converter in reset while capture waits");
    converter_ready = 1'b1;
    capture_running = 1'b1;

    // under capture, a converter reset after the release and before the gap: the change ends with no advance
    begin
      int advances_before;
      int new_epochs_before;
      advances_before = advances;
      new_epochs_before = new_epochs;
      mode_request_narrow = 1'b0;
      cycles(3);
      pulse_epoch_end();
      capture_held = 1'b1;
      cycles(4);
      dead_time_valid = 1'b1;
      cycles(1);
      dead_time_valid = 1'b0;
      cycles(3);
      rate_stable = 1'b1;
      cycles(4);
      rate_stable = 1'b0;
      capture_held = 1'b0;
      converter_ready = 1'b0;
      cycles(4);
      if (change_busy !== 1'b0 || advances != advances_before || new_epochs != new_epochs_before + 1
          || gap_value !== {32'd3, 32'd0}) begin
        $error("converter reset before the gap: busy %b, %0d advances, %0d new epochs, GAP %h", change_busy,
               advances - advances_before, new_epochs - new_epochs_before, gap_value);
        errors++;
      end
      gap_toggle = ~gap_toggle;
      cycles(4);
      if (advances != advances_before || change_busy !== 1'b0) begin
        $error("a gap after the change's end was taken");
        errors++;
      end
      converter_ready = 1'b1;
    end

    // a core reset in the middle of a change returns to wide mode at once
    mode_request_narrow = 1'b0;
    cycles(3);
    pulse_epoch_end();
    capture_held = 1'b1;
    cycles(4);
    core_reset_n = 1'b0;
    mode_request_narrow = 1'b0;
    capture_held = 1'b0;
    cycles(2);
    if (narrow_request !== 1'b0 || capture_hold !== 1'b0 || change_busy !== 1'b0 || rate_check !== 1'b0) begin
      $error("core reset left the change under way");
      errors++;
    end

    $display("change gate: %0d edges closed, %0d differences from the open twin", gate_closed, gate_errors);
    if (gate_errors != 0 || gate_closed == 0) begin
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
