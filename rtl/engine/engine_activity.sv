module engine_activity
  import mica_pkg::*;
(
  input  logic       clock,
  input  logic       reset_n,
  input  logic       test_mode,
  input  logic       replay_valid,
  input  logic       channel_enable,
  input  logic       load_valid,
  input  logic       sum_beat,
  output logic [5:0] stage_valid,
  output logic       main_clock,
  output logic       sum_clock
);

  // hold the main gate open after the last word or load beat until the pipeline,
  // the rounded code phase and the registers set from loads have settled
  localparam logic [2:0] HOLD_CYCLES = 3'd6;

  logic [2:0] hold;
  logic main_enable;
  logic sum_enable;

  assign stage_valid[0] = replay_valid & channel_enable;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_valid[5:1] <= '0;
    end else begin
      stage_valid[5:1] <= stage_valid[4:0];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      hold <= 3'd0;
    end else if (stage_valid[0] | load_valid) begin
      hold <= HOLD_CYCLES;
    end else if (hold != 3'd0) begin
      hold <= hold - 3'd1;
    end
  end

  // clock gates
  assign main_enable = stage_valid[0] | load_valid | (hold != 3'd0) | ~reset_n;
  assign sum_enable = stage_valid[5] | sum_beat | ~reset_n;

  clock_gate u_main_gate (
    .clock       (clock),
    .enable      (main_enable),
    .test_enable (test_mode),
    .gated_clock (main_clock)
  );

  clock_gate u_sum_gate (
    .clock       (clock),
    .enable      (sum_enable),
    .test_enable (test_mode),
    .gated_clock (sum_clock)
  );

endmodule
