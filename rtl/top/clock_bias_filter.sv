module clock_bias_filter (
  input  logic               clock,
  input  logic               gated_clock,
  input  logic               reset_n,
  input  logic               measure_valid,
  input  logic [31:0]        measure,
  input  logic               filter_enable,
  input  logic               start,
  input  logic               bias_update,
  input  logic               drift_update,
  input  logic               finish,
  input  logic signed [57:0] product,
  output logic signed [32:0] residual,
  output logic [31:0]        clock_bias,
  output logic [31:0]        clock_drift,
  output logic               clock_step_valid,
  output logic [31:0]        clock_step
);

  logic pending;
  logic [31:0] measure_held;
  logic active;
  logic correct;
  logic signed [33:0] corrected;
  logic signed [32:0] bias_negated;

  function automatic logic [31:0] saturate(input logic signed [33:0] value);
    if (value > 34'sh07fffffff) begin
      return 32'h7fffffff;
    end else if (value < -34'sh080000000) begin
      return 32'h80000000;
    end
    return value[31:0];
  endfunction

  // a measurement that arrives in the start cycle is kept for the next epoch end.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pending <= 1'b0;
    end else if (measure_valid) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (measure_valid) begin
      measure_held <= measure;
    end
  end

  // propagate and correct
  always_ff @(posedge gated_clock) begin
    if (start) begin
      active <= filter_enable;
      correct <= pending;
      residual <= 33'($signed(measure_held)) - 33'($signed(clock_drift));
    end
  end

  assign corrected = 34'($signed(clock_drift)) + 34'($signed(product[48:16]));
  assign bias_negated = -33'($signed(clock_bias));

  // the bias output keeps the estimate that the last step removed, since the
  // filter state itself restarts from zero after every step.
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      clock_bias <= '0;
      clock_drift <= '0;
      clock_step <= '0;
    end else begin
      if (bias_update && active) begin
        clock_bias <= correct ? saturate(corrected) : clock_drift;
      end
      if (drift_update && active && correct) begin
        clock_drift <= saturate(corrected);
      end
      if (finish && active) begin
        clock_step <= saturate(34'(bias_negated));
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      clock_step_valid <= 1'b0;
    end else begin
      clock_step_valid <= finish && active;
    end
  end

endmodule
