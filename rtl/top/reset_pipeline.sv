module reset_pipeline #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic reset_n,
  output logic pipelined_reset_n
);

  logic [STAGES-1:0] stage;

  // plain registers that carry an already synchronized reset to the engines
  always_ff @(posedge clock) begin
    stage[0] <= reset_n;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i - 1];
    end
  end

  assign pipelined_reset_n = stage[STAGES-1];

endmodule
