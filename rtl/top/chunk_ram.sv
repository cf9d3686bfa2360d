module chunk_ram (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data
);

  logic macro_clock;
  logic [31:0] macro_data;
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

  fakeram7_256x32 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // the macro output changes only after an access, so the output register
  // needs its clock only in the cycle after one
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= enable;
    end
  end

  assign read_enable = ~reset_n | access_done;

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
