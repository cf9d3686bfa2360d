`timescale 1ps / 1ps

module timescale_tb #(
  parameter bit SETS_IN_SWITCH = 1'b0
);

  localparam logic [39:0] RESET_INC = 40'h3_7fa8_d65b;

  logic core_clk = 1'b0;
  logic core_reset_n = 1'b0;
  logic [39:0] time_inc = RESET_INC;
  logic narrow_enabled = 1'b0;
  logic [7:0] dead_time = '0;
  logic dead_time_valid = 1'b0;
  logic time_set_valid = 1'b0;
  logic [63:0] time_set_value = '0;
  logic time_step_valid = 1'b0;
  logic [63:0] time_step_value = '0;
  logic clock_step_valid = 1'b0;
  logic [31:0] clock_step_value = '0;
  logic pps_enable = 1'b1;
  logic [63:0] time_out;
  logic pps_out;
  logic [63:0] time_now;

  int errors = 0;
  int time_errors = 0;

  // the register block raises time_inc_valid in the first cycle that shows a
  // new TIME_INC, which this bench changes between edges
  logic [39:0] time_inc_taken = RESET_INC;
  logic time_inc_valid;

  always @(posedge core_clk) begin
    time_inc_taken <= time_inc;
  end

  assign time_inc_valid = time_inc != time_inc_taken;

  timescale dut (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .test_mode        (1'b0),
    .time_inc         (time_inc),
    .time_inc_valid   (time_inc_valid),
    .narrow_enabled   (narrow_enabled),
    .dead_time        (dead_time),
    .dead_time_valid  (dead_time_valid),
    .time_set_valid   (time_set_valid),
    .time_set_value   (time_set_value),
    .time_step_valid  (time_step_valid),
    .time_step_value  (time_step_value),
    .clock_step_valid (clock_step_valid),
    .clock_step_value (clock_step_value),
    .pps_enable       (pps_enable),
    .time_out         (time_out),
    .pps_out          (pps_out),
    .time_now         (time_now)
  );

  // the same timescale with its gate held open, as it was before release 1.4
  logic [63:0] open_time_out;
  logic open_pps_out;
  logic [63:0] open_time_now;

  timescale open_gate (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .test_mode        (1'b1),
    .time_inc         (time_inc),
    .time_inc_valid   (time_inc_valid),
    .narrow_enabled   (narrow_enabled),
    .dead_time        (dead_time),
    .dead_time_valid  (dead_time_valid),
    .time_set_valid   (time_set_valid),
    .time_set_value   (time_set_value),
    .time_step_valid  (time_step_valid),
    .time_step_value  (time_step_value),
    .clock_step_valid (clock_step_valid),
    .clock_step_value (clock_step_value),
    .pps_enable       (pps_enable),
    .time_out         (open_time_out),
    .pps_out          (open_pps_out),
    .time_now         (open_time_now)
  );

  always #407 core_clk = ~core_clk;

  // every register behind the adjust gate, and the outputs, equal those of the
  // open twin on every edge out of reset
  int gate_errors = 0;
  int gate_closed = 0;
  int gate_compared = 0;

  logic [440:0] gated_registers;
  logic [440:0] open_registers;

  assign gated_registers = {dut.set_value, dut.step_a, dut.step_b, dut.step_low, dut.step_carry, dut.step_high_a,
                            dut.step_b_negative, dut.step_high, dut.switch_step, dut.first_correction, dut.base,
                            dut.base_negative, dut.addend_middle, dut.addend_carry, dut.addend_upper};
  assign open_registers = {open_gate.set_value, open_gate.step_a, open_gate.step_b, open_gate.step_low,
                           open_gate.step_carry, open_gate.step_high_a, open_gate.step_b_negative,
                           open_gate.step_high, open_gate.switch_step, open_gate.first_correction, open_gate.base,
                           open_gate.base_negative, open_gate.addend_middle, open_gate.addend_carry,
                           open_gate.addend_upper};

  always @(negedge core_clk) begin
    if (core_reset_n === 1'b1) begin
      gate_compared++;
      if (dut.adjust_enable === 1'b0) begin
        gate_closed++;
      end
      if (gated_registers !== open_registers || time_out !== open_time_out || pps_out !== open_pps_out
          || time_now !== open_time_now) begin
        if (gate_errors < 10) begin
          $error("gated timescale differs from the open one at %0t", $time);
        end
        gate_errors++;
      end
    end
  end

  // reference count: every edge adds the increment of the core period that
  // ends three edges later, so that time_out, which shows the count three
  // edges on, follows real time. real time is counted in wide-mode periods: a
  // narrow period is three, and the first edge of a new source comes its own
  // period plus the dead time after the last old edge. requests act on the
  // count two edges after they are sampled, and the count starts at the
  // second edge after reset. the bench changes narrow_enabled just before the
  // first new edge, as the mux's enable does.
  logic [95:0] reference [$];
  logic [95:0] count = '0;
  logic [95:0] pending_add [int];
  logic pending_set [int];
  logic [63:0] pending_set_value [int];
  logic ahead_narrow = 1'b0;
  int switch_edge = -1;
  logic switch_narrow = 1'b0;
  int switch_dead = 0;
  logic [39:0] inc_before = RESET_INC;
  int edge_number = 0;
  int crossing_edges [$];
  int pps_rise_edges [$];
  int pps_high = 0;
  int checked = 0;
  int transient_checked = 0;
  bit compare = 1'b0;
  bit pps_was = 1'b0;

  logic [95:0] count_before;
  logic [95:0] addend;
  int periods;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      count = '0;
      reference.delete();
      edge_number = 0;
    end else begin
      edge_number++;
      count_before = count;
      periods = ahead_narrow ? 3 : 1;
      if (edge_number + 3 == switch_edge) begin
        ahead_narrow = switch_narrow;
        periods = (switch_narrow ? 3 : 1) + switch_dead;
      end
      if (pending_set.exists(edge_number)) begin
        count = {pending_set_value[edge_number], 32'd0};
        pending_set.delete(edge_number);
      end else begin
        addend = pending_add.exists(edge_number) ? pending_add[edge_number] : 96'd0;
        pending_add.delete(edge_number);
        if (edge_number > 1) begin
          addend = addend + 96'(periods) * inc_before;
        end
        count = count + addend;
        // the seconds field increments by a carry from the fraction
        if (count[95:64] == count_before[95:64] + 32'd1 && addend[95:64] == 32'd0) begin
          crossing_edges.push_back(edge_number);
        end
      end
      reference.push_back(count);
    end
    inc_before = time_inc;
  end

  // time_out shows the count of three edges back. from the first edge of a new
  // source it is off by the dead time less three until the measured dead time
  // has been paid out and has reached time_out; elsewhere it is exact. the
  // correction and the count are each cut to 2^-32 s, so two units more while
  // the switch is on its way.
  int quiet = 1000;
  int since_switch = 1000;
  int bound_periods = 0;
  int window_end = 0;
  logic signed [63:0] difference;
  logic signed [63:0] bound;
  logic [63:0] time_now_before = '0;

  always @(posedge core_clk) begin
    #2;
    if (core_reset_n && compare && reference.size() > 3) begin
      difference = $signed(time_out - reference[reference.size() - 4][95:32]);
      if (quiet >= 16) begin
        checked++;
        if (difference != 0) begin
          $error("edge %0d: time_out %h, expected %h", edge_number, time_out, reference[reference.size() - 4][95:32]);
          errors++;
          time_errors++;
        end
        if (time_now !== reference[reference.size() - 3][95:32]) begin
          $error("edge %0d: time_now %h, expected %h", edge_number, time_now, reference[reference.size() - 3][95:32]);
          errors++;
          time_errors++;
        end
        if (time_out !== time_now_before) begin
          $error("edge %0d: time_out %h, time_now a cycle earlier %h", edge_number, time_out, time_now_before);
          errors++;
        end
      end else if (edge_number >= switch_edge && edge_number < window_end) begin
        transient_checked++;
        bound_periods = bound_periods_of(switch_dead);
        bound = $signed(64'((96'(bound_periods) * RESET_INC) >> 32)) + 64'sd2;
        if (difference > bound || -difference > bound) begin
          $error("edge %0d, %0d after the first new edge: time_out %h off by %0d, more than %0d", edge_number,
                 edge_number - switch_edge, time_out, difference, bound);
          errors++;
          time_errors++;
        end
      end else begin
        transient_checked++;
        if (difference != 0) begin
          $error("edge %0d, %0d after the first new edge: time_out %h off by %0d", edge_number,
                 edge_number - switch_edge, time_out, difference);
          errors++;
          time_errors++;
        end
      end
    end
    time_now_before = time_now;
    if (pps_out === 1'b1 && !pps_was) begin
      pps_rise_edges.push_back(edge_number);
      // the strobe rises with the new second on time_out, which is exact
      // outside a switch and held to the switch's bound above inside one
      if (quiet >= 16 && time_out !== reference[reference.size() - 4][95:32]) begin
        $error("time_out %h when PPS rises, the count of the crossing is %h", time_out,
               reference[reference.size() - 4][95:32]);
        errors++;
      end
    end
    if (pps_out === 1'b1) begin
      pps_high++;
    end
    pps_was = (pps_out === 1'b1);
    if (quiet < 1000) begin
      quiet++;
    end
    if (since_switch < 1000 && edge_number >= switch_edge) begin
      since_switch++;
    end
    if (dead_time_valid === 1'b1) begin
      window_end = edge_number + bound_periods_of(switch_dead) + 6;
    end
  end

  function automatic int bound_periods_of(input int dead);
    return (dead > 3) ? dead - 3 : 3 - dead;
  endfunction

  task automatic cycles(input int number);
    repeat (number) @(posedge core_clk);
  endtask

  // a request raised now is sampled at the next edge and acts two edges later
  task automatic add_at_next(input logic [95:0] value);
    pending_add[edge_number + 3] = pending_add.exists(edge_number + 3) ? pending_add[edge_number + 3] + value : value;
  endtask

  task automatic set_time(input logic [63:0] value);
    @(negedge core_clk);
    time_set_valid = 1'b1;
    time_set_value = value;
    pending_set[edge_number + 3] = 1'b1;
    pending_set_value[edge_number + 3] = value;
    @(negedge core_clk);
    time_set_valid = 1'b0;
  endtask

  task automatic step_time(input logic [63:0] step, input logic with_clock, input logic [31:0] clock_step, input logic with_set, input logic [63:0] set_value);
    @(negedge core_clk);
    time_step_valid = 1'b1;
    time_step_value = step;
    clock_step_valid = with_clock;
    clock_step_value = clock_step;
    time_set_valid = with_set;
    time_set_value = set_value;
    if (with_set) begin
      pending_set[edge_number + 3] = 1'b1;
      pending_set_value[edge_number + 3] = set_value;
    end else begin
      add_at_next({step, 32'd0} + (with_clock ? {{32{clock_step[31]}}, clock_step, 32'd0} : 96'd0));
    end
    @(negedge core_clk);
    time_step_valid = 1'b0;
    clock_step_valid = 1'b0;
    time_set_valid = 1'b0;
  endtask

  // a switch: the first new edge four edges on, with the enable changing just
  // before it, and the measured dead time 2 to 5 edges after it
  task automatic switch_source(input logic narrow, input logic [7:0] dead);
    switch_source_at(narrow, dead, 2 + $urandom % 4);
  endtask

  task automatic switch_source_at(input logic narrow, input logic [7:0] dead, input int arrival);
    @(negedge core_clk);
    quiet = 0;
    since_switch = 0;
    switch_edge = edge_number + 4;
    window_end = switch_edge + 1000;
    switch_narrow = narrow;
    switch_dead = int'(dead);
    cycles(3);
    @(negedge core_clk);
    narrow_enabled = narrow;
    cycles(arrival);
    @(negedge core_clk);
    dead_time = dead;
    dead_time_valid = 1'b1;
    @(negedge core_clk);
    dead_time_valid = 1'b0;
    cycles(12);
    quiet = 0;
  endtask

  task automatic check_pps(input string where);
    int crossing;
    int rise;
    crossing_edges.delete();
    pps_rise_edges.delete();
    pps_high = 0;
    cycles(60);
    if (crossing_edges.size() != 1 || pps_rise_edges.size() != 1) begin
      $error("%s: %0d crossings and %0d PPS rises", where, crossing_edges.size(), pps_rise_edges.size());
      errors++;
      return;
    end
    crossing = crossing_edges[0];
    rise = pps_rise_edges[0];
    $display("%s: count crosses the second at edge %0d, PPS rises at edge %0d, high %0d cycles", where, crossing, rise, pps_high);
    if (rise - crossing != 3) begin
      $error("%s: PPS latency %0d cycles", where, rise - crossing);
      errors++;
    end
    if (pps_high != 8) begin
      $error("%s: PPS high for %0d cycles", where, pps_high);
      errors++;
    end
  endtask

  task automatic check_no_pps(input string where, input int crossings);
    crossing_edges.delete();
    pps_rise_edges.delete();
    cycles(60);
    $display("%s: %0d crossings, %0d PPS rises", where, crossing_edges.size(), pps_rise_edges.size());
    if (crossing_edges.size() != crossings || pps_rise_edges.size() != 0) begin
      $error("%s: %0d crossings and %0d PPS rises, expected %0d and none", where, crossing_edges.size(),
             pps_rise_edges.size(), crossings);
      errors++;
    end
  endtask

  // the enable decides a pulse in the cycle that ends with the count's crossing edge and in no other: a first run
  // finds that edge after a set, and the runs that follow repeat the set and move the enable around it
  int decision_offset;

  task automatic find_crossing(input logic [63:0] value);
    int start;
    @(negedge core_clk);
    pps_enable = 1'b1;
    crossing_edges.delete();
    pps_rise_edges.delete();
    start = edge_number;
    set_time(value);
    cycles(60);
    if (crossing_edges.size() != 1 || pps_rise_edges.size() != 1) begin
      $error("decision: %0d crossings and %0d PPS rises in the first run", crossing_edges.size(), pps_rise_edges.size());
      errors++;
      decision_offset = 20;
      return;
    end
    decision_offset = crossing_edges[0] - start;
  endtask

  task automatic decision_run(input string where, input logic [63:0] value, input bit only_then);
    int start;
    @(negedge core_clk);
    pps_enable = ~only_then;
    crossing_edges.delete();
    pps_rise_edges.delete();
    start = edge_number;
    set_time(value);
    wait (edge_number == start + decision_offset - 1);
    @(negedge core_clk);
    pps_enable = only_then;
    @(negedge core_clk);
    pps_enable = ~only_then;
    cycles(60);
    $display("%s: crossing at edge %0d, %0d PPS rises", where, start + decision_offset, pps_rise_edges.size());
    if (crossing_edges.size() != 1 || crossing_edges[0] != start + decision_offset) begin
      $error("%s: the crossing moved", where);
      errors++;
    end
    if (pps_rise_edges.size() != (only_then ? 1 : 0)) begin
      $error("%s: %0d PPS rises, expected %0d", where, pps_rise_edges.size(), only_then ? 1 : 0);
      errors++;
    end
  endtask

  // seconds as the count, time_out and pps_out show them; time_now shows the
  // count of two edges back, so a crossing of the count is dated two edges
  // earlier
  logic [31:0] count_seconds_before = '0;
  logic [31:0] out_seconds_before = '0;
  int count_second_edges [$];
  int out_second_edges [$];
  int pulse_widths [$];
  int pulse_width = 0;

  always @(posedge core_clk) begin
    #3;
    if (core_reset_n) begin
      if (time_now[63:32] == count_seconds_before + 32'd1) begin
        count_second_edges.push_back(edge_number - 2);
      end
      if (time_out[63:32] == out_seconds_before + 32'd1) begin
        out_second_edges.push_back(edge_number);
      end
      if (pps_out === 1'b1) begin
        pulse_width++;
      end else if (pulse_width != 0) begin
        pulse_widths.push_back(pulse_width);
        pulse_width = 0;
      end
    end
    count_seconds_before = time_now[63:32];
    out_seconds_before = time_out[63:32];
  end

  function automatic void clear_seconds();
    count_second_edges.delete();
    out_second_edges.delete();
    pps_rise_edges.delete();
    pulse_widths.delete();
  endfunction

  // exactly one pulse for the second, eight cycles wide, rising with the
  // only change of time_out to the new second and, where asked, three edges
  // after the count's last crossing
  function automatic bit check_one_pulse(input string where, input bit after_count);
    int crossing;
    int rise;
    if (count_second_edges.size() == 0 || pps_rise_edges.size() != 1 || pulse_widths.size() != 1
        || out_second_edges.size() != 1) begin
      $error("%s: %0d crossings of the count, %0d PPS rises, %0d pulses, time_out shows %0d new seconds", where,
             count_second_edges.size(), pps_rise_edges.size(), pulse_widths.size(), out_second_edges.size());
      errors++;
      return 1'b0;
    end
    crossing = count_second_edges[count_second_edges.size() - 1];
    rise = pps_rise_edges[0];
    if (pulse_widths[0] != 8) begin
      $error("%s: PPS high for %0d cycles", where, pulse_widths[0]);
      errors++;
      return 1'b0;
    end
    if (out_second_edges[0] != rise) begin
      $error("%s: time_out shows the new second at edge %0d, PPS rises at edge %0d", where, out_second_edges[0], rise);
      errors++;
      return 1'b0;
    end
    if (after_count && rise - crossing != 3) begin
      $error("%s: PPS rises %0d edges after the count's last crossing", where, rise - crossing);
      errors++;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // switch sweep: a set places the count below a second so that, left alone,
  // it crosses a known number of edges later, and each run moves the first
  // new edge from 20 edges before that crossing to 11 after it, the last
  // eight of which come while the pulse is high. each run has
  // its own second, four on from the last, so that no set looks like a
  // crossing.
  localparam int SWEEP_BEFORE = 20;
  localparam int SWEEP_AFTER = 11;
  logic [31:0] sweep_second = 32'h100;

  // the second phase puts the count about half an increment further from the
  // second at each edge
  function automatic logic [63:0] below_second(input logic narrow, input int phase);
    return {sweep_second, 32'd0} - (narrow ? 64'h1c0 : 64'ha0) - 64'(phase * (narrow ? 5 : 2));
  endfunction

  task automatic find_sweep_crossing(input logic narrow, input int phase, output int offset);
    int start;
    sweep_second += 32'd4;
    @(negedge core_clk);
    start = edge_number;
    set_time(below_second(narrow, phase));
    cycles(8);
    clear_seconds();
    cycles(80);
    offset = 0;
    if (count_second_edges.size() != 1) begin
      $error("sweep calibration: %0d crossings", count_second_edges.size());
      errors++;
      return;
    end
    offset = count_second_edges[0] - start;
  endtask

  task automatic sweep_run(input logic narrow, input int phase, input int offset, input int shift, input logic [7:0] dead,
                           input int arrival, inout int passed, inout int doubled, inout int spanned,
                           inout int rise_after [int]);
    int start;
    int first_edge;
    int crossing;
    bit corrected;
    string where;
    sweep_second += 32'd4;
    @(negedge core_clk);
    start = edge_number;
    set_time(below_second(~narrow, phase));
    cycles(8);
    clear_seconds();
    first_edge = start + offset + shift;
    do
      @(negedge core_clk);
    while (edge_number < first_edge - 5);
    switch_source_at(narrow, dead, arrival);
    cycles(70);
    where = $sformatf("switch to %s at %0d from the crossing, phase %0d, dead time %0d measured %0d edges on",
                      narrow ? "narrow" : "wide", shift, phase, dead, arrival);
    if (count_second_edges.size() != 0) begin
      crossing = count_second_edges[count_second_edges.size() - 1] - first_edge;
    end
    corrected = crossing >= -3 && crossing <= 4;
    if (check_one_pulse(where, !corrected)) begin
      passed++;
      if (corrected) begin
        rise_after[pps_rise_edges[0] - first_edge - crossing]++;
      end
    end
    if (count_second_edges.size() > 1) begin
      doubled++;
    end
    if (pps_rise_edges.size() == 1 && first_edge > pps_rise_edges[0] && first_edge <= pps_rise_edges[0] + 7) begin
      spanned++;
    end
    switch_source(~narrow, 8'd3);
    cycles(10);
  endtask

  // dead times to pll_hi 3 or 4, to pll_lo 2 to 4. where the count's last
  // crossing is in the edges that time_out shows corrected, from three before
  // the first new edge to four after it, time_out's new second may come
  // earlier or later than the count's, and the pulse follows time_out.
  task automatic switch_sweep(input logic narrow);
    int offset;
    int runs;
    int passed;
    int doubled;
    int spanned;
    int dead_low;
    int rise_after [int];
    string spread;
    string mode;
    mode = narrow ? "narrow" : "wide";
    runs = 0;
    passed = 0;
    doubled = 0;
    spanned = 0;
    dead_low = narrow ? 2 : 3;
    switch_source(~narrow, 8'd3);
    cycles(20);
    for (int phase = 0; phase < 2; phase++) begin
      find_sweep_crossing(~narrow, phase, offset);
      for (int shift = -SWEEP_BEFORE; shift <= SWEEP_AFTER; shift++) begin
        for (int dead = dead_low; dead <= 4; dead++) begin
          for (int arrival = 2; arrival <= 5; arrival++) begin
            sweep_run(narrow, phase, offset, shift, 8'(dead), arrival, passed, doubled, spanned, rise_after);
            runs++;
          end
        end
      end
    end
    spread = "";
    foreach (rise_after[after]) begin
      spread = {spread, $sformatf(" %0d:%0d", after, rise_after[after])};
    end
    $display("switch to %s: %0d runs, %0d with one pulse of 8 cycles with time_out's new second, %0d with the count crossing twice",
             mode, runs, passed, doubled);
    $display("switch to %s: %0d runs with the first new edge inside the pulse", mode, spanned);
    if (spanned == 0) begin
      $error("switch to %s: no pulse spanned the switch", mode);
      errors++;
    end
    $display("switch to %s: PPS rise against the count's last crossing in the corrected edges, edges:runs%s", mode, spread);
  endtask

  // a step back across the second just crossed: the count crosses it again,
  // and that crossing pulses again
  task automatic step_back_run(input string where, input logic clock_filter);
    sweep_second += 32'd4;
    set_time({sweep_second, 32'd0} - 64'h40);
    cycles(8);
    clear_seconds();
    cycles(30);
    void'(check_one_pulse({where, ", first crossing"}, 1'b1));
    clear_seconds();
    if (clock_filter) begin
      step_time(64'd0, 1'b1, 32'hffff_fe00, 1'b0, 64'd0);
    end else begin
      step_time(64'hffff_ffff_ffff_fe00, 1'b0, 32'd0, 1'b0, 64'd0);
    end
    cycles(150);
    if (check_one_pulse({where, ", crossing after the step"}, 1'b1)) begin
      $display("%s: PPS rises at edge %0d, 3 after the count crosses the second again", where, pps_rise_edges[0]);
    end
  endtask

  // pulses for the new seconds that time_out shows: each rises with its
  // second, and one that comes while the pulse before is high, at most eight
  // edges after its rise, starts that pulse's eight cycles again
  function automatic bit check_pulses(input string where);
    int widths [$];
    int rises [$];
    int rise;
    if (out_second_edges.size() == 0) begin
      $error("%s: time_out shows no new second", where);
      errors++;
      return 1'b0;
    end
    rise = out_second_edges[0];
    rises.push_back(rise);
    for (int i = 1; i < out_second_edges.size(); i++) begin
      if (out_second_edges[i] - out_second_edges[i - 1] > 8) begin
        widths.push_back(out_second_edges[i - 1] - rise + 8);
        rise = out_second_edges[i];
        rises.push_back(rise);
      end
    end
    widths.push_back(out_second_edges[out_second_edges.size() - 1] - rise + 8);
    if (pps_rise_edges != rises || pulse_widths != widths) begin
      $error("%s: time_out shows new seconds at edges %p, PPS rises at %p with widths %p, expected %p and %p", where,
             out_second_edges, pps_rise_edges, pulse_widths, rises, widths);
      errors++;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // a step back that lands a few edges after the crossing before it: the
  // step is that many increments and a few more, so that the count crosses
  // the second again one or two edges after those few
  task automatic step_back_near_run(input logic narrow, input int landing, input int again, input logic clock_filter,
                                    inout int passed, inout int merged);
    int offset;
    int start;
    int crossing;
    logic [63:0] back;
    string where;
    find_sweep_crossing(narrow, 0, offset);
    sweep_second += 32'd4;
    @(negedge core_clk);
    start = edge_number;
    set_time(below_second(narrow, 0));
    crossing = start + offset;
    cycles(6);
    clear_seconds();
    back = 64'((96'(landing + again) * (narrow ? 3 : 1) * RESET_INC + 96'hffff_ffff) >> 32);
    while (edge_number < crossing + landing - 4) begin
      @(negedge core_clk);
    end
    if (clock_filter) begin
      step_time(64'd0, 1'b1, -32'(back), 1'b0, 64'd0);
    end else begin
      step_time(-back, 1'b0, 32'd0, 1'b0, 64'd0);
    end
    cycles(60);
    where = $sformatf("%s step back of %0d in %s mode landing %0d edges after the crossing",
                      clock_filter ? "clock filter" : "time", back, narrow ? "narrow" : "wide", landing);
    if (count_second_edges.size() != 2 || count_second_edges[0] != crossing) begin
      $error("%s: the count crosses at edges %p, expected %0d and once more", where, count_second_edges, crossing);
      errors++;
    end else if (check_pulses(where)) begin
      passed++;
      if (pulse_widths.size() == 1) begin
        merged++;
      end
    end
  endtask

  task automatic step_back_near(input logic narrow);
    int runs;
    int passed;
    int merged;
    runs = 0;
    passed = 0;
    merged = 0;
    for (int landing = 1; landing <= 10; landing++) begin
      for (int again = 1; again <= 10; again += 3) begin
        step_back_near_run(narrow, landing, again, landing % 2 == 1, passed, merged);
        runs++;
      end
    end
    $display("step back near the crossing in %s mode: %0d runs, %0d with a pulse for each new second on time_out, %0d of them one pulse started again",
             narrow ? "narrow" : "wide", runs, passed, merged);
    if (merged == 0 || merged == runs) begin
      $error("step back near the crossing: %0d of %0d runs with one pulse started again", merged, runs);
      errors++;
    end
  endtask

  // a set or a step that reaches the count at a given edge from the first
  // new edge of a switch. both requests start from one falling edge, from
  // which a set or step reaches the count four edges on and the switch's
  // first new edge comes five edges on. a step's value is taken from the
  // reference count four edges before it lands, which then moves on by at
  // most 0x40 (2^-32 s).
  task automatic request_in_switch(input logic narrow, input int offset, input logic [7:0] dead, input int arrival,
                                   input int kind, input logic [63:0] second, input logic [63:0] distance);
    logic [63:0] now;
    fork
      begin
        repeat ((offset < -1) ? -1 - offset : 0) @(negedge core_clk);
        switch_source_at(narrow, dead, arrival);
      end
      begin
        repeat ((offset > -1) ? offset + 1 : 0) @(negedge core_clk);
        now = count[95:32];
        case (kind)
          0: set_time(second - distance - 64'd4);
          1: step_time(second - now + distance + 64'd1, 1'b0, 32'd0, 1'b0, 64'd0);
          2: step_time(second - now - distance - 64'h40, 1'b0, 32'd0, 1'b0, 64'd0);
          3: step_time(second - now - distance - 64'h40, 1'b0, 32'd0, 1'b0, 64'd0);
          default: step_time(64'd0, 1'b1, 32'(second - now - distance - 64'h40), 1'b0, 64'd0);
        endcase
      end
    join
  endtask

  // kinds: a set to below the second, a step forward across it, a step
  // forward to below it, and a time step and a clock filter step back across
  // it after the count has crossed it. time_out is checked against the
  // reference throughout.
  localparam int REQUEST_KINDS = 5;

  function automatic string request_name(input int kind);
    case (kind)
      0: return "set to below the second";
      1: return "step forward across the second";
      2: return "step forward to below the second";
      3: return "time step back across the second";
      default: return "clock filter step back across the second";
    endcase
  endfunction

  task automatic request_in_switch_run(input logic narrow, input int offset, input logic [7:0] dead, input int arrival,
                                       input int kind, input int distance, inout int passed, inout int exact);
    logic [63:0] second;
    int time_errors_before;
    string where;
    sweep_second += 32'd4;
    second = {sweep_second, 32'd0};
    set_time(second - (kind >= 3 ? 64'h10 : 64'h1000));
    cycles(24);
    clear_seconds();
    time_errors_before = time_errors;
    request_in_switch(narrow, offset, dead, arrival, kind, second, 64'(distance * 4));
    cycles(70);
    where = $sformatf("%s %0d edges from the first new edge of a switch to %s, dead time %0d measured %0d edges on, distance %0d",
                      request_name(kind), offset, narrow ? "narrow" : "wide", dead, arrival, distance);
    if (check_pulses(where)) begin
      passed++;
    end
    if (time_errors == time_errors_before) begin
      exact++;
    end else begin
      $display("%s: %0d mismatches of time_out or time_now", where, time_errors - time_errors_before);
    end
    switch_source(~narrow, 8'd3);
    cycles(10);
  endtask

  task automatic requests_in_switch(input logic narrow, input int first_kind, input int last_kind);
    int runs;
    int passed;
    int exact;
    if (narrow_enabled == narrow) begin
      switch_source(~narrow, 8'd3);
    end
    cycles(20);
    for (int kind = first_kind; kind <= last_kind; kind++) begin
      runs = 0;
      passed = 0;
      exact = 0;
      for (int offset = -6; offset <= 8; offset++) begin
        for (int dead = narrow ? 2 : 3; dead <= 4; dead++) begin
          for (int arrival = 2; arrival <= 5; arrival += 3) begin
            for (int distance = 0; distance <= 12; distance += 6) begin
              request_in_switch_run(narrow, offset, 8'(dead), arrival, kind, distance, passed, exact);
              runs++;
            end
          end
        end
      end
      $display("%s in a switch to %s: %0d runs, %0d with a pulse for each new second on time_out, %0d with time_out on the reference",
               request_name(kind), narrow ? "narrow" : "wide", runs, passed, exact);
    end
  endtask

  initial begin
    cycles(5);
    @(negedge core_clk);
    core_reset_n = 1'b1;
    compare = 1'b1;
    cycles(30);

    // sets in a switch run alone, as timescale_set_tb
    if (SETS_IN_SWITCH) begin
      requests_in_switch(1'b1, 0, 0);
      requests_in_switch(1'b0, 0, 0);
      finish_test(250);
    end

    // plain increments, wide then narrow, with a change of TIME_INC
    cycles(50);
    switch_source(1'b1, 8'd3);
    cycles(50);
    switch_source(1'b0, 8'd3);
    cycles(50);
    switch_source(1'b1, 8'd2);
    cycles(50);
    switch_source(1'b0, 8'd4);
    cycles(50);
    switch_source(1'b1, 8'd4);
    cycles(50);
    switch_source(1'b0, 8'd2);
    cycles(50);
    @(negedge core_clk);
    time_inc = 40'h3_7fa8_d600;
    cycles(50);
    @(negedge core_clk);
    time_inc = RESET_INC;
    cycles(30);

    // steps alone, together, and under a set
    step_time(64'h0000_0001_8000_0000, 1'b0, 32'd0, 1'b0, 64'd0);
    cycles(30);
    step_time(64'hffff_ffff_ffff_fff0, 1'b1, 32'h0000_1234, 1'b0, 64'd0);
    cycles(30);
    step_time(64'd0, 1'b1, 32'hffff_0000, 1'b0, 64'd0);
    cycles(30);
    step_time(64'h0000_0000_0000_0100, 1'b1, 32'h0000_0100, 1'b1, 64'h0000_0010_0000_0000);
    cycles(30);

    // PPS in wide mode, then in narrow mode, each from a set just below the second
    set_time(64'h0000_0020_ffff_ffe0);
    check_pps("wide");
    switch_source(1'b1, 8'd5);
    cycles(30);
    set_time(64'h0000_0030_ffff_ffc0);
    check_pps("narrow");

    // a step across the second raises PPS, a step back does not
    set_time(64'h0000_0040_f000_0000);
    cycles(20);
    step_time(64'h0000_0000_1000_0000, 1'b0, 32'd0, 1'b0, 64'd0);
    check_pps("step forward");
    pps_rise_edges.delete();
    step_time(64'hffff_ffff_ff00_0000, 1'b0, 32'd0, 1'b0, 64'd0);
    cycles(20);
    set_time(64'h0000_0050_8000_0000);
    cycles(20);
    step_time(64'hffff_ffff_ff00_0000, 1'b0, 32'd0, 1'b0, 64'd0);
    cycles(40);
    if (pps_rise_edges.size() != 0) begin
      $error("a step back raised PPS");
      errors++;
    end

    // pps enable clear at a crossing, set between crossings, and cleared inside a pulse
    @(negedge core_clk);
    pps_enable = 1'b0;
    set_time(64'h0000_0060_ffff_ffc0);
    check_no_pps("enable clear", 1);
    @(negedge core_clk);
    pps_enable = 1'b1;
    check_no_pps("enable set between crossings", 0);
    fork
      begin
        wait (pps_out === 1'b1);
        cycles(2);
        @(negedge core_clk);
        pps_enable = 1'b0;
      end
    join_none
    set_time(64'h0000_0070_ffff_ffc0);
    check_pps("enable cleared in the pulse");
    find_crossing(64'h0000_0090_ffff_ffc0);
    decision_run("enable only in the crossing cycle", 64'h0000_0090_ffff_ffc0, 1'b1);
    decision_run("enable in every cycle but the crossing cycle", 64'h0000_0090_ffff_ffc0, 1'b0);
    @(negedge core_clk);
    pps_enable = 1'b1;
    switch_source(1'b0, 8'd4);
    cycles(40);

    // switches around a crossing, and steps back across a second
    switch_sweep(1'b0);
    switch_sweep(1'b1);
    step_back_run("time step back in wide mode", 1'b0);
    step_back_run("clock filter step back in wide mode", 1'b1);
    switch_source(1'b1, 8'd3);
    cycles(20);
    step_back_run("time step back in narrow mode", 1'b0);
    step_back_run("clock filter step back in narrow mode", 1'b1);
    cycles(20);

    // steps back within eight edges of the crossing, and sets and steps in a switch
    step_back_near(1'b1);
    switch_source(1'b0, 8'd3);
    cycles(20);
    step_back_near(1'b0);
    requests_in_switch(1'b1, 1, REQUEST_KINDS - 1);
    requests_in_switch(1'b0, 1, REQUEST_KINDS - 1);
    cycles(20);

    // dead times beyond the specification's, whose payment outlasts the
    // adjust gate's stages, judged against the open twin alone
    compare = 1'b0;
    switch_source(1'b1, 8'd12);
    cycles(40);
    switch_source(1'b0, 8'd15);
    cycles(40);
    finish_test(300);
  end

  task automatic finish_test(input int least);
    $display("%0d edges compared, %0d in switches", checked, transient_checked);
    if (checked < least || transient_checked < 80) begin
      $error("too few comparisons");
      errors++;
    end
    $display("adjust gate: %0d edges against the open twin, %0d with the gate closed, %0d differences",
             gate_compared, gate_closed, gate_errors);
    if (gate_errors != 0 || gate_closed < gate_compared / 4) begin
      errors++;
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  endtask

endmodule
