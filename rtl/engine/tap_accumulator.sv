module tap_accumulator (
  input  logic        clock,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        accumulate,
  input  logic [6:0]  term,
  input  logic        negate,
  output logic [31:0] sum
);

  // a negative term arrives inverted and negate completes it as the carry in
  always_ff @(posedge clock) begin
    if (write) begin
      sum <= write_data;
    end else if (accumulate) begin
      sum <= sum + {{25{term[6]}}, term} + 32'(negate);
    end
  end

endmodule
