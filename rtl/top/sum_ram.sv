module sum_ram (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic macro_clock;
  logic [63:0] macro_data;
  logic read_done;
  logic read_enable;
  logic read_clock;

  // the macro sees a clock edge only in a cycle in which it is accessed
  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clock (macro_clock)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // the macro output is valid only after a read, so the register takes it
  // then and holds it until the next read.
  always_ff @(posedge clock) begin
    read_done <= enable & ~write;
  end

  assign read_enable = read_done | ~reset_n;

  clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_enable),
    .test_enable (test_mode),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (read_done) begin
      read_data <= macro_data;
    end
  end

endmodule
