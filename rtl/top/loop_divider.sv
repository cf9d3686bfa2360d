module loop_divider (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic [50:0] dividend,
  input  logic [50:0] divisor,
  output logic [15:0] quotient,
  output logic [31:0] remainder
);

  logic [50:0] partial;
  logic [50:0] divisor_held;
  logic [4:0] count;
  logic [51:0] difference;
  logic fits;

  // restoring step
  assign difference = {1'b0, partial} - {1'b0, divisor_held};
  assign fits = !difference[51];

  // step count, 16 means idle
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count <= 5'd16;
    end else if (start) begin
      count <= 5'd0;
    end else if (!count[4]) begin
      count <= count + 5'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      partial <= dividend;
      divisor_held <= divisor;
    end else if (!count[4]) begin
      partial <= fits ? {difference[49:0], 1'b0} : {partial[49:0], 1'b0};
      quotient <= {quotient[14:0], fits};
    end
  end

  assign remainder = partial[47:16];

endmodule
