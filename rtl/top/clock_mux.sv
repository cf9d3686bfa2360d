module clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_R u_cell (
    .A1 (clock_0),
    .A2 (select_n),
    .B1 (clock_1),
    .B2 (select),
    .Y  (clock)
  );

endmodule
