module context_ram (
  input  logic         clock,
  input  logic         enable,
  input  logic         write,
  input  logic [6:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic [63:0] macro_data;
  logic read_done;

  fakeram7_128x64 u_macro (
    .clk     (clock),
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

  always_ff @(posedge clock) begin
    if (read_done) begin
      read_data <= macro_data;
    end
  end

endmodule
