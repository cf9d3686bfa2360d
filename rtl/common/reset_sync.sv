module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset_n
);

  logic synchronized;
  logic test_mode_n;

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

  // test bypass as kit cells, so that the functional constraints can disable the pin's arc
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (synchronized),
    .A2 (test_mode_n),
    .B1 (reset_n_pin),
    .B2 (test_mode),
    .Y  (reset_n)
  );

endmodule
