module code_ram (
  input  logic         clock,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clock;
  logic [255:0] macro_data;

  // the macro sees a clock edge only in a cycle in which it is accessed
  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clock (macro_clock)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // readers take the output register exactly two cycles after their read,
  // so it loads every cycle and holds nothing.
  always_ff @(posedge clock) begin
    read_data <= macro_data;
  end

endmodule
