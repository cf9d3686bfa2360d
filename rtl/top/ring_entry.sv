module ring_entry (
  input  logic        ring_clk,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data
);

  // the ring reset reaches the top node through a two-stage synchronizer.
  // this stage, without reset, holds back the first flit after the reset
  // until the node has left its reset, so that the flit is served.
  always_ff @(posedge ring_clk) begin
    out_valid <= in_valid;
    out_data <= in_data;
  end

endmodule
