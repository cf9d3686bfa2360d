module handover_sync (
  input  logic clock,
  input  logic armed,
  input  logic request,
  output logic enable,
  output logic busy
);

  logic [1:0] stage;

  // never reset. when armed, a request taken by the first stage always reaches the
  // enable, and the first stage clears before the last, so the pair changes one bit
  // at a time and busy is free of hazards. disarmed, the pair follows the request,
  // which brings it to a known state from any start.
  always_ff @(posedge clock) begin
    if (armed & stage[0] & ~stage[1]) begin
      stage[0] <= 1'b1;
    end else if (armed & ~stage[0] & stage[1]) begin
      stage[0] <= 1'b0;
    end else begin
      stage[0] <= request;
    end
    stage[1] <= stage[0];
  end

  assign enable = stage[1];
  assign busy = stage[0] | stage[1];

endmodule
