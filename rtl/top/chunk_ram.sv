module chunk_ram (
  input  logic         clock,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data
);

  logic [31:0] macro_data;

  fakeram7_256x32 u_macro (
    .clk     (clock),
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
