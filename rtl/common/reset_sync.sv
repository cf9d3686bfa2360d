module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset_n
);

  logic synchronized;

  // the chain itself is never reset, so it follows the pin with the clock running
  sync_bits #(
    .WIDTH  (1),
    .STAGES (STAGES)
  ) u_sync (
    .clock   (clock),
    .reset_n (1'b1),
    .d       (reset_n_pin),
    .q       (synchronized)
  );

  assign reset_n = test_mode ? reset_n_pin : synchronized;

endmodule
