module corr_engine_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic scan_clk;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  wire store_valid;
  wire [5:0] store_addr;
  wire [31:0] store_data;
  wire ring_out_valid;
  wire [15:0] ring_out_data;

  // both clock ports carry scan_clk, as the top's test muxes give them in shift
  corr_engine dut (
    .core_clk       (scan_clk),
    .ring_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .replay_valid   (1'b0),
    .replay_data    (32'd0),
    .load_valid     (1'b0),
    .load_addr      (6'd0),
    .load_data      (32'd0),
    .store_valid    (store_valid),
    .store_addr     (store_addr),
    .store_data     (store_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_check #(
    .PORTS (4)
  ) u_check (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
