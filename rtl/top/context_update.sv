module context_update (
  input  logic               clock,
  input  logic               capture,
  input  logic [127:0]       read_data,
  input  logic               update,
  input  logic [31:0]        phase_step,
  input  logic signed [31:0] doppler_step,
  input  logic signed [32:0] code_step,
  input  logic               code_apply,
  input  logic [12:0]        code_length,
  input  logic               lock_write,
  input  logic               carrier_lock,
  input  logic               code_lock,
  output logic [127:0]       context_word
);

  logic [31:0] phase;
  logic signed [32:0] doppler_sum;
  logic [29:0] doppler;
  logic signed [33:0] modulus;
  logic signed [33:0] code_start;
  logic signed [33:0] code_shift;
  logic signed [33:0] modulus_turn;
  logic signed [33:0] code_sum;
  logic signed [33:0] code_turned;
  logic [31:0] code_phase;

  // carrier phase and Doppler
  assign phase = context_word[31:0] + phase_step;
  assign doppler_sum = 33'($signed(context_word[61:32])) + 33'(doppler_step);

  always_comb begin
    if (doppler_sum > 33'sh01fffffff) begin
      doppler = 30'h1fffffff;
    end else if (doppler_sum < -33'sh020000000) begin
      doppler = 30'h20000000;
    end else begin
      doppler = doppler_sum[29:0];
    end
  end

  // a negative step can only pass below zero and any other step can only
  // reach the length, so one add or subtract of the modulus wraps it. Both
  // candidates are formed side by side.
  assign modulus = {1'b0, code_length, 20'd0};
  assign modulus_turn = code_step[32] ? modulus : -modulus;
  assign code_start = $signed({2'b00, context_word[95:64]});
  assign code_shift = 34'(code_step);
  assign code_sum = code_start + code_shift;
  assign code_turned = code_start + code_shift + modulus_turn;

  always_comb begin
    if (code_step[32] ? code_sum[33] : !code_turned[33]) begin
      code_phase = code_turned[31:0];
    end else begin
      code_phase = code_sum[31:0];
    end
  end

  // read back, then update in place
  always_ff @(posedge clock) begin
    if (capture) begin
      context_word <= read_data;
    end else if (update) begin
      context_word[31:0] <= phase;
      context_word[61:32] <= doppler;
      if (lock_write) begin
        context_word[63] <= carrier_lock;
        context_word[126] <= code_lock;
      end
      if (code_apply) begin
        context_word[95:64] <= code_phase;
      end
    end
  end

endmodule
