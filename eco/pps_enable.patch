diff --git a/checks/four_state_tb.sv b/checks/four_state_tb.sv
index 537328b..8881262 100644
--- a/checks/four_state_tb.sv
+++ b/checks/four_state_tb.sv
@@ -43,14 +43,14 @@ module four_state_tb;
   localparam logic [15:0] ENGINE_INFO = 16'h0000;
   localparam logic [15:0] PASS_COUNT = 16'h0001;
 
-  localparam logic [63:0] ID_VALUE = 64'h4d49434142420100;
+  localparam logic [63:0] ID_VALUE = 64'h4d49434142420101;
   localparam logic [63:0] ENGINE_INFO_VALUE = 64'h7;
 
   // CONTROL words
-  localparam logic [63:0] CONTROL_NARROW_ONLY = 64'h02;
-  localparam logic [63:0] CONTROL_WIDE_RUN = 64'h1d;
-  localparam logic [63:0] CONTROL_NARROW_RUN = 64'h1f;
-  localparam logic [63:0] CONTROL_WIDE_STOPPED = 64'h1c;
+  localparam logic [63:0] CONTROL_NARROW_ONLY = 64'h22;
+  localparam logic [63:0] CONTROL_WIDE_RUN = 64'h3d;
+  localparam logic [63:0] CONTROL_NARROW_RUN = 64'h3f;
+  localparam logic [63:0] CONTROL_WIDE_STOPPED = 64'h3c;
 
   // STATUS bits 0 to 2 and the sticky flags
   localparam logic [63:0] STATUS_MASK = 64'h707;
@@ -464,6 +464,7 @@ module four_state_tb;
 
   // wide start: two epochs, the second ended by a change to narrow mode with capture running
   task automatic wide_start();
+    expect_write(CONTROL, 64'h20);
     expect_write(TIME_SET, FIRST_TIME);
     set_up_channel();
     expect_write(CONTROL, CONTROL_WIDE_RUN);
diff --git a/rtl/top/mica_bb.sv b/rtl/top/mica_bb.sv
index b10091a..6ce04bd 100644
--- a/rtl/top/mica_bb.sv
+++ b/rtl/top/mica_bb.sv
@@ -76,7 +76,7 @@ module mica_bb
   logic [63:0] time_now;
 
   // registers
-  logic [4:0] control;
+  logic [5:0] control;
   logic [15:0] epoch_chunks;
   logic [31:0] carrier_gain;
   logic [15:0] code_gain;
@@ -380,6 +380,7 @@ module mica_bb
     .time_step_value  (time_step_value),
     .clock_step_valid (clock_step_valid),
     .clock_step_value (clock_step),
+    .pps_enable       (control[5]),
     .time_out         (time_out),
     .pps_out          (pps_out),
     .time_now         (time_now)
diff --git a/rtl/top/register_block.sv b/rtl/top/register_block.sv
index d86439c..cf77a6e 100644
--- a/rtl/top/register_block.sv
+++ b/rtl/top/register_block.sv
@@ -14,7 +14,7 @@ module register_block
   output logic [63:0]         response_data,
 
   // settings
-  output logic [4:0]          control,
+  output logic [5:0]          control,
   output logic [15:0]         epoch_chunks,
   output logic [31:0]         carrier_gain,
   output logic [15:0]         code_gain,
@@ -90,7 +90,7 @@ module register_block
   input  logic [63:0]         code_read_data
 );
 
-  localparam logic [63:0] IDENTITY = 64'h4d49434142420100;
+  localparam logic [63:0] IDENTITY = 64'h4d49434142420101;
   localparam logic [15:0] EPOCH_CHUNKS_RESET = 16'h2878;
   localparam logic [39:0] TIME_INC_RESET = 40'h37fa8d65b;
 
@@ -334,7 +334,7 @@ module register_block
         end
       end else begin
         case (offset)
-          REGISTER_CONTROL: control <= data[4:0];
+          REGISTER_CONTROL: control <= data[5:0];
           REGISTER_EPOCH_CHUNKS: epoch_chunks <= data[15:0];
           REGISTER_CARRIER_GAIN: carrier_gain <= data[31:0];
           REGISTER_CODE_GAIN: code_gain <= data[15:0];
diff --git a/rtl/top/timescale.sv b/rtl/top/timescale.sv
index 028d114..4166c49 100644
--- a/rtl/top/timescale.sv
+++ b/rtl/top/timescale.sv
@@ -11,6 +11,7 @@ module timescale (
   input  logic [63:0] time_step_value,
   input  logic        clock_step_valid,
   input  logic [31:0] clock_step_value,
+  input  logic        pps_enable,
   output logic [63:0] time_out,
   output logic        pps_out,
   output logic [63:0] time_now
@@ -63,6 +64,7 @@ module timescale (
   logic addend_carry;
   logic [31:0] addend_upper;
   logic second_crossed;
+  logic [1:0] pps_enable_stage;
   logic [2:0] pps_remaining;
 
   // narrow_enabled is the pll_lo enable of the glitch-free mux, taken without
@@ -263,15 +265,19 @@ module timescale (
 
   assign time_now = {segment_upper, segment_middle_delayed};
 
-  // PPS three cycles after the count's seconds field increments
+  // PPS three cycles after the count's seconds field increments. The enable
+  // is taken in the cycle of that increment, at the low segment, and carried
+  // down the carry pipeline to the crossing flag two cycles later.
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
+      pps_enable_stage <= '0;
       second_crossed <= 1'b0;
       pps_remaining <= '0;
       pps_out <= 1'b0;
       time_out <= '0;
     end else begin
-      second_crossed <= ~set_upper & carry_middle & (addend_upper == 32'd0);
+      pps_enable_stage <= {pps_enable_stage[0], pps_enable};
+      second_crossed <= pps_enable_stage[1] & ~set_upper & carry_middle & (addend_upper == 32'd0);
       if (switching) begin
         time_out <= time_first;
       end else begin
diff --git a/tb/mica_bb_tb.sv b/tb/mica_bb_tb.sv
index dc5db54..d5b5a40 100644
--- a/tb/mica_bb_tb.sv
+++ b/tb/mica_bb_tb.sv
@@ -328,7 +328,8 @@ module mica_bb_tb;
     if (time_out[63:32] != time_previous[63:32]) begin
       second_change_time = now;
       core_period_seen = now - time_change_before < 3.0 * lo_half ? now - time_change_before : 2.0 * lo_half;
-      if (time_out[63:32] == time_previous[63:32] + 32'd1 && now > time_jump_until) begin
+      if (time_out[63:32] == time_previous[63:32] + 32'd1 && now > time_jump_until
+          && pps_enable_at(now - 4.0 * core_period_seen - 0.001, now + 0.001) == 1) begin
         pps_pending = 1;
         pps_due = now + 4.0 * core_period_seen + 0.001;
       end
@@ -396,6 +397,239 @@ module mica_bb_tb;
     end
   end
 
+  // pps enable as the host sets it: a CONTROL write may take effect anywhere from its first flit to its response, so
+  // the enable is unknown in that span, and a core reset clears it at once
+  typedef struct {
+    realtime start;
+    realtime finish;
+    int value;
+  } enable_change_t;
+
+  localparam int ENABLE_UNKNOWN = 2;
+  localparam int PPS_ENABLE_BIT = 5;
+
+  enable_change_t enable_changes[$];
+
+  // the enable from early to late, from the changes before limit (all of them for -1)
+  function automatic int pps_enable_at(realtime early, realtime late, int limit = -1);
+    int value;
+    value = 0;
+    foreach (enable_changes[i]) begin
+      if (limit >= 0 && i >= limit)
+        break;
+      if (enable_changes[i].start > late)
+        continue;
+      if (enable_changes[i].finish < early)
+        value = enable_changes[i].value;
+      else if (enable_changes[i].value != value)
+        return ENABLE_UNKNOWN;
+    end
+    return value;
+  endfunction
+
+  always @(negedge core_rst_n)
+    enable_changes.push_back('{$realtime, $realtime, 0});
+
+  // CONTROL writes to the top, taken from ring_in as the top's node takes them
+  logic [15:0] request_flits[6];
+  int request_length = 0;
+  realtime request_start = 0;
+  realtime request_first_flit = -1.0;
+  bit control_write_pending = 0;
+  logic [7:0] control_write_tag;
+  int control_write_index;
+
+  always @(posedge ring_in_valid)
+    request_first_flit = $realtime;
+
+  always @(posedge ring_clk) begin
+    if (ring_rst_n !== 1'b1) begin
+      request_length = 0;
+    end else if (ring_in_valid === 1'b1) begin
+      if (request_length == 0)
+        request_start = $realtime;
+      if (request_length < 6)
+        request_flits[request_length] = ring_in_data;
+      request_length++;
+      if (request_length == 6 && request_flits[0][15:10] == {4'd0, 2'd1} && request_flits[1] == ADDRESS_CONTROL) begin
+        if (control_write_pending)
+          enable_changes[control_write_index].value = ENABLE_UNKNOWN;
+        enable_changes.push_back('{request_start, 1.0e30, int'(request_flits[5][PPS_ENABLE_BIT])});
+        control_write_index = enable_changes.size() - 1;
+        control_write_tag = request_flits[0][7:0];
+        control_write_pending = 1;
+      end
+    end else begin
+      request_length = 0;
+    end
+  end
+
+  // a write answered with any status but done changes nothing
+  logic [15:0] answer_flits[6];
+  int answer_length = 0;
+
+  always @(negedge ring_clk) begin
+    if (ring_rst_n !== 1'b1) begin
+      answer_length = 0;
+    end else if (ring_out_valid === 1'b1) begin
+      if (answer_length < 6)
+        answer_flits[answer_length] = ring_out_data;
+      answer_length++;
+      if (answer_length == 6 && control_write_pending && answer_flits[0][11:10] == 2'd2
+          && answer_flits[0][7:0] == control_write_tag) begin
+        control_write_pending = 0;
+        enable_changes[control_write_index].finish = $realtime;
+        if (answer_flits[0][9:8] != 2'd0)
+          enable_changes[control_write_index].value = pps_enable_at(enable_changes[control_write_index].start,
+                                                                    enable_changes[control_write_index].start,
+                                                                    control_write_index);
+      end
+    end else begin
+      answer_length = 0;
+    end
+  end
+
+  // a pulse must rise with each new second on time_out where the enable was set over the four cycles before, which
+  // hold the cycle of the increment, and must not where it was clear; it rises only with a new second
+  logic [31:0] seconds_previous = '0;
+  realtime seconds_change = -1.0;
+  realtime crossing_time = -1.0;
+  realtime pps_rise_seen = -1.0;
+  int crossings_counted = 0;
+  int pulses_counted = 0;
+  bit sweep_running = 0;
+  bit sweep_outcomes[$];
+
+  always @(time_out) begin
+    realtime now;
+    real cycle;
+    int enable;
+    bit counted;
+    now = $realtime;
+    if (!$isunknown(time_out) && time_out[63:32] != seconds_previous) begin
+      if (core_up() && time_out[63:32] == seconds_previous + 32'd1) begin
+        crossing_time = now;
+        cycle = now - time_change_before < 3.0 * lo_half ? now - time_change_before : 2.0 * lo_half;
+        enable = pps_enable_at(now - 4.0 * cycle - 0.001, now + 0.001);
+        counted = now > time_jump_until;
+        if (counted)
+          crossings_counted++;
+        fork
+          automatic realtime crossed = now;
+          automatic int enabled = enable;
+          automatic bit required = counted;
+          automatic logic [31:0] second = time_out[63:32];
+          begin
+            #(0.002);
+            if (pps_rise_seen == crossed && enabled == 0)
+              fail($sformatf("pps_out rose with second %0d although the PPS enable was clear", second));
+            if (pps_rise_seen != crossed && enabled == 1 && required)
+              fail($sformatf("pps_out did not rise with second %0d although the PPS enable was set", second));
+            if (sweep_running && required)
+              sweep_outcomes.push_back(pps_rise_seen == crossed);
+            if (verbose)
+              $display("%0.3f ns: second %0d, PPS enable %0d, pulse %0d", crossed, second, enabled,
+                       pps_rise_seen == crossed);
+          end
+        join_none
+      end
+      seconds_change = now;
+    end
+    if (!$isunknown(time_out))
+      seconds_previous = time_out[63:32];
+  end
+
+  always @(posedge pps_out) begin
+    realtime rise;
+    rise = $realtime;
+    #(0.001);
+    if (core_up() && pps_out === 1'b1) begin
+      pulses_counted++;
+      if (crossing_time != rise)
+        fail($sformatf("pps_out rose %0.3f ns after time_out last showed a new second", rise - crossing_time));
+      pps_rise_seen = rise;
+    end
+  end
+
+  // a write whose first flit goes a set number of ring cycles after the first flit of the previous request
+  task automatic command_write_spaced(logic [15:0] address, logic [63:0] data, int cycles);
+    realtime due;
+    due = request_first_flit + cycles * ring_period;
+    if ($realtime > due + 0.001)
+      fail($sformatf("write of %04h due %0.1f ns after the previous request is %0.1f ns late",
+                     address, cycles * ring_period, $realtime - due));
+    while ($realtime < due - 0.001)
+      @(negedge ring_clk);
+    command_write(address, data);
+  endtask
+
+  task automatic command_pps_seen(int crossings, int pulses);
+    if (crossings_counted != crossings || pulses_counted != pulses)
+      fail($sformatf("%0d new seconds and %0d PPS pulses since the last count, expected %0d and %0d",
+                     crossings_counted, pulses_counted, crossings, pulses));
+    crossings_counted = 0;
+    pulses_counted = 0;
+  endtask
+
+  // the crossings of a sweep move later against a write that clears the enable, so pulses must come first
+  task automatic command_pps_sweep_end(int pulses, int misses);
+    int pulsed;
+    int missed;
+    bit ordered;
+    pulsed = 0;
+    missed = 0;
+    ordered = 1;
+    foreach (sweep_outcomes[i]) begin
+      if (sweep_outcomes[i]) begin
+        pulsed++;
+        if (missed > 0)
+          ordered = 0;
+      end else
+        missed++;
+    end
+    if (!ordered)
+      fail($sformatf("PPS sweep of %0d crossings gave a pulse after a crossing without one", sweep_outcomes.size()));
+    if (pulsed < pulses || missed < misses)
+      fail($sformatf("PPS sweep of %0d crossings gave %0d pulses and %0d without, expected at least %0d and %0d",
+                     sweep_outcomes.size(), pulsed, missed, pulses, misses));
+    $display("PPS sweep: %0d crossings, the first %0d with a pulse", sweep_outcomes.size(), pulsed);
+    sweep_running = 0;
+    sweep_outcomes.delete();
+    crossings_counted = 0;
+    pulses_counted = 0;
+  endtask
+
+  task automatic run_pps_command(string text, string command);
+    string word;
+    string action;
+    logic [63:0] first;
+    logic [63:0] second;
+    int count;
+    int other;
+    if (command == "write_spaced") begin
+      if ($sscanf(text, "%s %h %h %d", word, first, second, count) != 4)
+        fail("malformed write_spaced");
+      else
+        command_write_spaced(first[15:0], second, count);
+    end else if (command == "pps_seen") begin
+      if ($sscanf(text, "%s %d %d", word, count, other) != 3)
+        fail("malformed pps_seen");
+      else
+        command_pps_seen(count, other);
+    end else if (command == "pps_sweep") begin
+      if ($sscanf(text, "%s %s", word, action) == 2 && action == "start") begin
+        sweep_running = 1;
+        sweep_outcomes.delete();
+        crossings_counted = 0;
+        pulses_counted = 0;
+      end else if ($sscanf(text, "%s %s %d %d", word, action, count, other) == 4 && action == "end")
+        command_pps_sweep_end(count, other);
+      else
+        fail("malformed pps_sweep");
+    end else
+      fail($sformatf("unknown command '%s'", command));
+  endtask
+
   // ring host
   function automatic string access_name(bit write);
     if (write)
@@ -909,6 +1143,8 @@ module mica_bb_tb;
         fail($sformatf("malformed %s", command));
       else
         command_reset_edge(action, command == "reset_release", number);
+    end else if (command == "write_spaced" || command == "pps_seen" || command == "pps_sweep") begin
+      run_pps_command(text, command);
     end else if (command == "end") begin
       case_finished = 1;
     end else
diff --git a/tb/tests.mk b/tb/tests.mk
index 48b048b..2f3fd2b 100644
--- a/tb/tests.mk
+++ b/tb/tests.mk
@@ -1,3 +1,5 @@
+# tests/cases holds the cases of release 1.1
+CASES_RELEASE := 1.1
 BENCH_DIR ?= $(BUILD)/bench
 BENCH_SEED ?= 1
 BENCH_PERIOD_NS ?= 0.8146
diff --git a/tb/unit/register_block_tb.sv b/tb/unit/register_block_tb.sv
index 526208b..ad8568b 100644
--- a/tb/unit/register_block_tb.sv
+++ b/tb/unit/register_block_tb.sv
@@ -16,7 +16,7 @@ module register_block_tb;
   logic [63:0] response_data;
 
   // settings and strobes
-  logic [4:0] control;
+  logic [5:0] control;
   logic [15:0] epoch_chunks;
   logic [31:0] carrier_gain;
   logic [15:0] code_gain;
@@ -460,7 +460,7 @@ module register_block_tb;
     reset_n = 1'b1;
 
     // identity and reset values
-    expect_read(16'h0000, 64'h4d49434142420100);
+    expect_read(16'h0000, 64'h4d49434142420101);
     expect_read(16'h0001, 64'd0);
     expect_read(16'h0003, 64'h2878);
     expect_read(16'h000d, 64'h37fa8d65b);
@@ -468,8 +468,8 @@ module register_block_tb;
 
     // read-write registers keep their own width
     expect_write(16'h0001, 64'hffff_ffff_ffff_ffff);
-    expect_read(16'h0001, 64'h1f);
-    if (control !== 5'h1f) begin
+    expect_read(16'h0001, 64'h3f);
+    if (control !== 6'h3f) begin
       errors++;
       $display("ERROR control output %02h", control);
     end
@@ -525,7 +525,7 @@ module register_block_tb;
     expect_write(16'h0007, 64'd1, STATUS_NO_REGISTER);
     expect_write(16'h000c, 64'd1, STATUS_NO_REGISTER);
     expect_write(16'h0010, 64'd1, STATUS_NO_REGISTER);
-    expect_read(16'h0000, 64'h4d49434142420100);
+    expect_read(16'h0000, 64'h4d49434142420101);
 
     // write-only registers give pulses and read as zero
     expect_write(16'h000b, 64'h0000_0000_fedc_ba98);
diff --git a/tb/unit/timescale_tb.sv b/tb/unit/timescale_tb.sv
index 19b2414..091553f 100644
--- a/tb/unit/timescale_tb.sv
+++ b/tb/unit/timescale_tb.sv
@@ -16,6 +16,7 @@ module timescale_tb;
   logic [63:0] time_step_value = '0;
   logic clock_step_valid = 1'b0;
   logic [31:0] clock_step_value = '0;
+  logic pps_enable = 1'b1;
   logic [63:0] time_out;
   logic pps_out;
   logic [63:0] time_now;
@@ -35,6 +36,7 @@ module timescale_tb;
     .time_step_value  (time_step_value),
     .clock_step_valid (clock_step_valid),
     .clock_step_value (clock_step_value),
+    .pps_enable       (pps_enable),
     .time_out         (time_out),
     .pps_out          (pps_out),
     .time_now         (time_now)
@@ -271,6 +273,65 @@ module timescale_tb;
     end
   endtask
 
+  task automatic check_no_pps(input string where, input int crossings);
+    crossing_edges.delete();
+    pps_rise_edges.delete();
+    cycles(60);
+    $display("%s: %0d crossings, %0d PPS rises", where, crossing_edges.size(), pps_rise_edges.size());
+    if (crossing_edges.size() != crossings || pps_rise_edges.size() != 0) begin
+      $error("%s: %0d crossings and %0d PPS rises, expected %0d and none", where, crossing_edges.size(),
+             pps_rise_edges.size(), crossings);
+      errors++;
+    end
+  endtask
+
+  // the enable decides a pulse in the cycle that ends with the count's crossing edge and in no other: a first run
+  // finds that edge after a set, and the runs that follow repeat the set and move the enable around it
+  int decision_offset;
+
+  task automatic find_crossing(input logic [63:0] value);
+    int start;
+    @(negedge core_clk);
+    pps_enable = 1'b1;
+    crossing_edges.delete();
+    pps_rise_edges.delete();
+    start = edge_number;
+    set_time(value);
+    cycles(60);
+    if (crossing_edges.size() != 1 || pps_rise_edges.size() != 1) begin
+      $error("decision: %0d crossings and %0d PPS rises in the first run", crossing_edges.size(), pps_rise_edges.size());
+      errors++;
+      decision_offset = 20;
+      return;
+    end
+    decision_offset = crossing_edges[0] - start;
+  endtask
+
+  task automatic decision_run(input string where, input logic [63:0] value, input bit only_then);
+    int start;
+    @(negedge core_clk);
+    pps_enable = ~only_then;
+    crossing_edges.delete();
+    pps_rise_edges.delete();
+    start = edge_number;
+    set_time(value);
+    wait (edge_number == start + decision_offset - 1);
+    @(negedge core_clk);
+    pps_enable = only_then;
+    @(negedge core_clk);
+    pps_enable = ~only_then;
+    cycles(60);
+    $display("%s: crossing at edge %0d, %0d PPS rises", where, start + decision_offset, pps_rise_edges.size());
+    if (crossing_edges.size() != 1 || crossing_edges[0] != start + decision_offset) begin
+      $error("%s: the crossing moved", where);
+      errors++;
+    end
+    if (pps_rise_edges.size() != (only_then ? 1 : 0)) begin
+      $error("%s: %0d PPS rises, expected %0d", where, pps_rise_edges.size(), only_then ? 1 : 0);
+      errors++;
+    end
+  endtask
+
   initial begin
     cycles(5);
     @(negedge core_clk);
@@ -333,6 +394,30 @@ module timescale_tb;
       $error("a step back raised PPS");
       errors++;
     end
+
+    // pps enable clear at a crossing, set between crossings, and cleared inside a pulse
+    @(negedge core_clk);
+    pps_enable = 1'b0;
+    set_time(64'h0000_0060_ffff_ffc0);
+    check_no_pps("enable clear", 1);
+    @(negedge core_clk);
+    pps_enable = 1'b1;
+    check_no_pps("enable set between crossings", 0);
+    fork
+      begin
+        wait (pps_out === 1'b1);
+        cycles(2);
+        @(negedge core_clk);
+        pps_enable = 1'b0;
+      end
+    join_none
+    set_time(64'h0000_0070_ffff_ffc0);
+    check_pps("enable cleared in the pulse");
+    find_crossing(64'h0000_0090_ffff_ffc0);
+    decision_run("enable only in the crossing cycle", 64'h0000_0090_ffff_ffc0, 1'b1);
+    decision_run("enable in every cycle but the crossing cycle", 64'h0000_0090_ffff_ffc0, 1'b0);
+    @(negedge core_clk);
+    pps_enable = 1'b1;
     switch_source(1'b0, 8'd4);
     cycles(40);
 
diff --git a/tests/cases/code_wrap_narrow/script.txt b/tests/cases/code_wrap_narrow/script.txt
index 48d9682..2f634e4 100644
--- a/tests/cases/code_wrap_narrow/script.txt
+++ b/tests/cases/code_wrap_narrow/script.txt
@@ -1,7 +1,7 @@
 # made by model/gen_cases.py
 # code_wrap_narrow: code phases wrapping at 1023, 2046 and 4092 chips inside a pass, at the window start, in the dithered rounding and in the code loop step, narrow mode
 hop 0
-poll 0000 4d49434142420100 ffffffffffffffff 100
+poll 0000 4d49434142420101 ffffffffffffffff 100
 write 0001 0000000000000002
 adc_rate narrow
 poll 0002 0000000000000002 0000000000000006 50
diff --git a/tests/cases/code_wrap_wide/script.txt b/tests/cases/code_wrap_wide/script.txt
index 27e8ef2..f8f88d2 100644
--- a/tests/cases/code_wrap_wide/script.txt
+++ b/tests/cases/code_wrap_wide/script.txt
@@ -1,7 +1,7 @@
 # made by model/gen_cases.py
 # code_wrap_wide: code phases wrapping at 1023, 2046 and 4092 chips inside a pass, at the window start, in the dithered rounding and in the code loop step, wide mode
 hop 0
-poll 0000 4d49434142420100 ffffffffffffffff 100
+poll 0000 4d49434142420101 ffffffffffffffff 100
 write 0003 0000000000000202
 write 0020 0222222200000000
 write 0021 0000082a8e4c03fe
diff --git a/tests/cases/doppler/script.txt b/tests/cases/doppler/script.txt
index f8e42ee..579f476 100644
--- a/tests/cases/doppler/script.txt
+++ b/tests/cases/doppler/script.txt
@@ -1,7 +1,7 @@
 # made by model/gen_cases.py
 # doppler: every signal type at both ends of the Doppler field (+-14.985 kHz), loops open, stored phases checked; a sample-1 phase at a sector edge, and a switch to narrow mode in pass 5 of the last chunk with capture stopped
 hop 0
-poll 0000 4d49434142420100 ffffffffffffffff 100
+poll 0000 4d49434142420101 ffffffffffffffff 100
 write 0003 0000000000000202
 write 0020 0222222200000000
 write 0021 0000082a8e4c03fe
diff --git a/tests/cases/mode_change/script.txt b/tests/cases/mode_change/script.txt
index b6a744a..73b9c2d 100644
--- a/tests/cases/mode_change/script.txt
+++ b/tests/cases/mode_change/script.txt
@@ -1,7 +1,7 @@
 # made by model/gen_cases.py
 # mode_change: 128 channels for the mode change test; line n is the signal at n periods of the converter's wide-mode clock after the converter reset ends
 hop 0
-poll 0000 4d49434142420100 ffffffffffffffff 100
+poll 0000 4d49434142420101 ffffffffffffffff 100
 write 0003 0000000000000818
 write 0020 022222220eeeeeef
 write 0021 0000042a8e4c03fe
diff --git a/tests/cases/mode_round_trip/script.txt b/tests/cases/mode_round_trip/script.txt
index 6605d3d..d2f380e 100644
--- a/tests/cases/mode_round_trip/script.txt
+++ b/tests/cases/mode_round_trip/script.txt
@@ -1,7 +1,7 @@
 # made by model/gen_cases.py
 # mode_round_trip: capture running through a change to narrow mode and back, with GAP, EPOCH_STAMP, STATUS and time_out checked against the reference; channels that stand still on a constant full-scale sample are checked whole
 hop 0
-poll 0000 4d49434142420100 ffffffffffffffff 100
+poll 0000 4d49434142420101 ffffffffffffffff 100
 write 0003 0000000000000106
 write 0020 0000000000000000
 write 0021 0000082a8e4c03fe
diff --git a/tests/cases/pps_enable/samples.hex b/tests/cases/pps_enable/samples.hex
new file mode 100644
index 0000000..b5b5124
--- /dev/null
+++ b/tests/cases/pps_enable/samples.hex
@@ -0,0 +1,16 @@
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
diff --git a/tests/cases/pps_enable/script.txt b/tests/cases/pps_enable/script.txt
new file mode 100644
index 0000000..d59082b
--- /dev/null
+++ b/tests/cases/pps_enable/script.txt
@@ -0,0 +1,87 @@
+# made by model/gen_cases.py
+# pps_enable: pps_out gated by CONTROL bit 5, a crossing while it is clear, the first pulse after it is set, and clears swept across a pulse; the converter stays in reset
+hop 0
+poll 0000 4d49434142420101 ffffffffffffffff 100
+write 000d 0000008000000000
+# a crossing with the enable clear gives no pulse, and time_out goes on
+write 000e 00000004fffc1800
+wait_ring 150
+pps_seen 1 0
+# setting the enable between crossings starts no pulse, and the next crossing gives one
+write 0001 0000000000000020
+read 0001 0000000000000020 000000000000003f
+wait_ring 150
+pps_seen 0 0
+write 000e 00000005fffc1800
+wait_ring 150
+pps_seen 1 1
+# the enable cleared ever later against the crossing, through the pulse
+pps_sweep start
+write 0001 0000000000000020
+write 000e 00000006fffdaa00
+write_spaced 0001 0000000000000000 50
+wait_ring 50
+write 0001 0000000000000020
+write 000e 00000007fffda800
+write_spaced 0001 0000000000000000 50
+wait_ring 50
+write 0001 0000000000000020
+write 000e 00000008fffda600
+write_spaced 0001 0000000000000000 50
+wait_ring 50
+write 0001 0000000000000020
+write 000e 00000009fffda400
+write_spaced 0001 0000000000000000 50
+wait_ring 50
+write 0001 0000000000000020
+write 000e 0000000afffda200
+write_spaced 0001 0000000000000000 50
+wait_ring 50
+write 0001 0000000000000020
+write 000e 0000000bfffda000
+write_spaced 0001 0000000000000000 50
+wait_ring 50
+write 0001 0000000000000020
+write 000e 0000000cfffd9e00
+write_spaced 0001 0000000000000000 50
+wait_ring 50
+write 0001 0000000000000020
+write 000e 0000000dfffd9c00
+write_spaced 0001 0000000000000000 50
+wait_ring 50
+write 0001 0000000000000020
+write 000e 0000000efffd9a00
+write_spaced 0001 0000000000000000 50
+wait_ring 50
+write 0001 0000000000000020
+write 000e 0000000ffffd9800
+write_spaced 0001 0000000000000000 50
+wait_ring 50
+write 0001 0000000000000020
+write 000e 00000010fffd9600
+write_spaced 0001 0000000000000000 50
+wait_ring 50
+write 0001 0000000000000020
+write 000e 00000011fffd9400
+write_spaced 0001 0000000000000000 50
+wait_ring 50
+write 0001 0000000000000020
+write 000e 00000012fffd9200
+write_spaced 0001 0000000000000000 50
+wait_ring 50
+write 0001 0000000000000020
+write 000e 00000013fffd9000
+write_spaced 0001 0000000000000000 50
+wait_ring 50
+write 0001 0000000000000020
+write 000e 00000014fffd8e00
+write_spaced 0001 0000000000000000 50
+wait_ring 50
+write 0001 0000000000000020
+write 000e 00000015fffd8c00
+write_spaced 0001 0000000000000000 50
+wait_ring 50
+pps_sweep end 3 1
+read 0001 0000000000000000 000000000000003f
+read 0000 4d49434142420101 ffffffffffffffff
+end
diff --git a/tests/cases/reset_adc/script.txt b/tests/cases/reset_adc/script.txt
index faad1e5..165c061 100644
--- a/tests/cases/reset_adc/script.txt
+++ b/tests/cases/reset_adc/script.txt
@@ -1,7 +1,7 @@
 # made by model/gen_cases.py
 # reset_adc: converter reset in pass 5 of chunk 1, chunk 2 discarded, count restarted, constant samples after the reset
 hop 0
-poll 0000 4d49434142420100 ffffffffffffffff 100
+poll 0000 4d49434142420101 ffffffffffffffff 100
 write 0003 0000000000000202
 write 0020 0222222200000000
 write 0021 0000082a8e4c03fe
@@ -93,7 +93,7 @@ write 0001 000000000000000d
 release_adc
 wait_samples 2368
 reset adc 10
-read 0001 000000000000000d 000000000000001f
+read 0001 000000000000000d 000000000000003f
 wait_epochs 2
 wait_ring 600
 read 0002 0000000000000001 0000000000000707
diff --git a/tests/cases/reset_core/script.txt b/tests/cases/reset_core/script.txt
index aa27ddc..29e6943 100644
--- a/tests/cases/reset_core/script.txt
+++ b/tests/cases/reset_core/script.txt
@@ -1,7 +1,7 @@
 # made by model/gen_cases.py
 # reset_core: core reset in pass 5 of chunk 2 in narrow mode, registers cleared, wide mode selected, contexts kept, capture restarted in wide mode
 hop 0
-poll 0000 4d49434142420100 ffffffffffffffff 100
+poll 0000 4d49434142420101 ffffffffffffffff 100
 write 0001 0000000000000002
 adc_rate narrow
 poll 0002 0000000000000002 0000000000000006 50
@@ -92,12 +92,12 @@ write 10e4 446b99e01eb851ec
 write 10e5 0c8153800d3b3333
 write 10fa 7b0643f56e147ae1
 write 10fb 2e816be03d200000
-write 0001 000000000000000f
+write 0001 000000000000002f
 release_adc
 wait_samples 3392
 reset core 20
-poll 0000 4d49434142420100 ffffffffffffffff 20
-read 0001 0000000000000000 000000000000001f
+poll 0000 4d49434142420101 ffffffffffffffff 20
+read 0001 0000000000000000 000000000000003f
 read 0002 0000000000000000 0000000000000707
 read 0004 0000000000000000 00000000ffffffff
 read 0020 0000000000000000 ffffffffffffffff
diff --git a/tests/cases/reset_ring/script.txt b/tests/cases/reset_ring/script.txt
index bccc252..8755a63 100644
--- a/tests/cases/reset_ring/script.txt
+++ b/tests/cases/reset_ring/script.txt
@@ -1,7 +1,7 @@
 # made by model/gen_cases.py
 # reset_ring: ring reset in pass 5 of chunk 1, accesses served in the first ring cycle after it, core state kept
 hop 0
-poll 0000 4d49434142420100 ffffffffffffffff 100
+poll 0000 4d49434142420101 ffffffffffffffff 100
 write 0003 0000000000000202
 write 0020 0222222200000000
 write 0021 0000082a8e4c03fe
@@ -93,7 +93,7 @@ write 0001 000000000000000d
 release_adc
 wait_samples 2368
 reset ring 10
-read 0000 4d49434142420100 ffffffffffffffff
+read 0000 4d49434142420101 ffffffffffffffff
 hop 8
 read 0000 0000000000000007 ffffffffffffffff
 hop 0
diff --git a/tests/cases/reset_traffic/script.txt b/tests/cases/reset_traffic/script.txt
index 7b2fbeb..dc4cd07 100644
--- a/tests/cases/reset_traffic/script.txt
+++ b/tests/cases/reset_traffic/script.txt
@@ -1,7 +1,7 @@
 # made by model/gen_cases.py
 # reset_traffic: ring, converter and core reset each alone while capture, passes and ring accesses run, a request on the ring as each reset is asserted, and one in the first ring cycle after each release, at engine 0 and at the top
 hop 0
-poll 0000 4d49434142420100 ffffffffffffffff 100
+poll 0000 4d49434142420101 ffffffffffffffff 100
 write 0003 0000000000000202
 write 0020 0222222200000000
 write 0021 0000082a8e4c03fe
@@ -115,20 +115,20 @@ wait_ring 4
 reset_release ring 0
 write 0011 5a5a0f0fc3c3a5a5
 read 0011 5a5a0f0fc3c3a5a5 ffffffffffffffff
-read 0001 000000000000000d 000000000000001f
+read 0001 000000000000000d 000000000000003f
 # converter reset in pass 5 of chunk 3, the ring served while it is held
 wait_samples 4416
 reset_assert adc 2
 hop 1
 read 0000 0000000000000007 ffffffffffffffff
 hop 0
-read 0001 000000000000000d 000000000000001f
+read 0001 000000000000000d 000000000000003f
 read 0002 0000000000000001 0000000000000707
 reset_release adc 0
 hop 1
 range 0001 0 32 49 64
 hop 0
-read 0001 000000000000000d 000000000000001f
+read 0001 000000000000000d 000000000000003f
 # core reset in pass 5 of the first chunk after it, requests refused while it is held
 wait_samples 5488
 read 0005 0000000000000000 0000ffffffffffff
@@ -148,7 +148,7 @@ hop 8
 read 0001 0000000000000000 ffffffffffffffff
 # registers cleared, contexts, history, sums and codes kept
 hop 0
-read 0001 0000000000000000 000000000000001f
+read 0001 0000000000000000 000000000000003f
 read 0002 0000000000000000 0000000000000707
 read 0004 0000000000000000 00000000ffffffff
 read 0005 0000000000000000 0000ffffffffffff
diff --git a/tests/cases/ring_registers/script.txt b/tests/cases/ring_registers/script.txt
index 85caedb..8270c70 100644
--- a/tests/cases/ring_registers/script.txt
+++ b/tests/cases/ring_registers/script.txt
@@ -1,10 +1,10 @@
 # made by model/gen_cases.py
 # ring_registers: reset values, access types, unmapped addresses, code write gather and the engine nodes; the converter stays in reset
 hop 0
-poll 0000 4d49434142420100 ffffffffffffffff 100
+poll 0000 4d49434142420101 ffffffffffffffff 100
 # reset values
-read 0000 4d49434142420100 ffffffffffffffff
-read 0001 0000000000000000 000000000000001f
+read 0000 4d49434142420101 ffffffffffffffff
+read 0001 0000000000000000 000000000000003f
 read 0002 0000000000000000 0000000000000707
 read 0003 0000000000002878 000000000000ffff
 read 0004 0000000000000000 00000000ffffffff
@@ -29,8 +29,8 @@ read 0025 0000000000000000 00000fffffff1fff
 read 0026 0000000000000000 ffffffffffffffff
 read 0027 0000000000000000 00000fffffff1fff
 # read and write
-write 0001 000000000000001c
-read 0001 000000000000001c 000000000000001f
+write 0001 000000000000003c
+read 0001 000000000000003c 000000000000003f
 write 0003 0000000000000305
 read 0003 0000000000000305 000000000000ffff
 write 0008 000000008001fffe
@@ -249,5 +249,5 @@ write_status 8001 0123456789abcde7 2
 read 0000 0000000000000007 ffffffffffffffff
 read 0001 0000000000000000 ffffffffffffffff
 hop 0
-read 0000 4d49434142420100 ffffffffffffffff
+read 0000 4d49434142420101 ffffffffffffffff
 end
diff --git a/tests/cases/staged_write/script.txt b/tests/cases/staged_write/script.txt
index 785ec78..7267118 100644
--- a/tests/cases/staged_write/script.txt
+++ b/tests/cases/staged_write/script.txt
@@ -1,7 +1,7 @@
 # made by model/gen_cases.py
 # staged_write: staged context words applied at the chunk of the target tag, then a second write armed late
 hop 0
-poll 0000 4d49434142420100 ffffffffffffffff 100
+poll 0000 4d49434142420101 ffffffffffffffff 100
 write 0003 0000000000000202
 write 0020 0222222200000000
 write 0021 0000082a8e4c03fe
diff --git a/tests/cases/workload/script.txt b/tests/cases/workload/script.txt
index d9a8fe3..6b5ab5c 100644
--- a/tests/cases/workload/script.txt
+++ b/tests/cases/workload/script.txt
@@ -1,7 +1,7 @@
 # made by model/gen_cases.py
 # workload: 128 channels on both antennas, GPS L1 C/A, Galileo E1 and BeiDou B1I, loops and clock filter closed, two epochs of two chunks
 hop 0
-poll 0000 4d49434142420100 ffffffffffffffff 100
+poll 0000 4d49434142420101 ffffffffffffffff 100
 write 0003 0000000000000202
 write 0020 0222222200000000
 write 0021 0000082a8e4c03fe
