module code_ram (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clock;
  logic [255:0] macro_data;
  logic access_done;
  logic read_enable;
  logic read_clock;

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

  // readers take the output register exactly two cycles after their read.
  // The macro output changes only at an access, and the register is clocked
  // only in the cycle after one.
  always_ff @(posedge clock) begin
    access_done <= enable;
  end

  assign read_enable = access_done | ~reset_n;

  clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_enable),
    .test_enable (test_mode),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_data;
  end

endmodule
