module mica_bb_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic scan_clk;
  logic [35:0] scan_in;
  wire [35:0] scan_out;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire pps_out;
  wire [63:0] time_out;

  // the functional clocks stay low; test_mode puts scan_clk at the root of every tree
  mica_bb dut (
    .pll_hi         (1'b0),
    .pll_lo         (1'b0),
    .adc_clk        (1'b0),
    .adc_data       (16'd0),
    .ring_clk       (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pps_out        (pps_out),
    .time_out       (time_out),
    .core_rst_n     (1'b1),
    .adc_rst_n      (1'b1),
    .ring_rst_n     (1'b1),
    .scan_clk       (scan_clk),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_check #(
    .PORTS (36)
  ) u_check (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
