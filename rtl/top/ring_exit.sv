module ring_exit
  import mica_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data
);

  logic in_valid_last;
  logic header;
  logic unanswered;

  // the previous valid is kept through the reset, so that the tail of a
  // packet cut by the reset is not taken for a head.
  always_ff @(posedge ring_clk) begin
    in_valid_last <= in_valid;
  end

  assign header = in_valid & ~in_valid_last;
  assign unanswered = header & (in_data[11:10] != RING_RESPONSE);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // a request that no node took leaves as a no-node response
  always_ff @(posedge ring_clk) begin
    if (unanswered) begin
      out_data <= {4'd0, RING_RESPONSE, STATUS_NO_NODE, in_data[7:0]};
    end else begin
      out_data <= in_data;
    end
  end

endmodule
