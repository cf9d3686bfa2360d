module corr_engine
  import mica_pkg::*;
(
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        replay_valid,
  input  logic [31:0] replay_data,
  input  logic        load_valid,
  input  logic [5:0]  load_addr,
  input  logic [31:0] load_data,
  output logic        store_valid,
  output logic [5:0]  store_addr,
  output logic [31:0] store_data,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic core_reset_n;
  logic ring_reset_n;
  logic replay_valid_q;
  logic [31:0] replay_data_q;
  logic load_valid_q;
  logic [5:0] load_addr_q;
  logic [31:0] load_data_q;
  logic [5:0] stage_valid;
  logic main_clock;
  logic sum_clock;
  logic [SUM_WORDS-1:0] sum_write;
  logic sum_beat;
  logic carrier_write;
  logic code_write;
  logic [31:0] carrier_step;
  logic [33:0] code_step;
  logic [63:0] window;
  logic [11:0] code_index;
  logic boc_enable;
  logic [7:0] antenna_offset;
  logic [11:0] length_minus_one;
  logic [3:0] spacing;
  logic channel_enable;
  logic [11:0] dither;
  logic [SUM_WORDS-1:0][31:0] sums;
  logic [31:0] carrier_phase;
  logic [31:0] code_phase;
  logic [31:0] replay_data_1;
  logic [31:0] replay_data_2;
  logic [1:0][1:0][2:0] sector;
  logic [1:0][1:0][1:0][5:0] wiped;
  logic [1:0][5:0] sample_chips;
  logic [1:0][3:0] sample_top;
  logic [1:0][TAPS-1:0] replica;
  logic request_valid;
  logic request_write;
  logic [15:0] request_address;
  logic [63:0] request_data;
  logic response_valid;
  logic [1:0] response_status;
  logic [63:0] response_data;

  // scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  engine_pins u_pins (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .replay_valid   (replay_valid),
    .replay_data    (replay_data),
    .load_valid     (load_valid),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .core_reset_n   (core_reset_n),
    .ring_reset_n   (ring_reset_n),
    .replay_valid_q (replay_valid_q),
    .replay_data_q  (replay_data_q),
    .load_valid_q   (load_valid_q),
    .load_addr_q    (load_addr_q),
    .load_data_q    (load_data_q)
  );

  engine_activity u_activity (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .test_mode      (test_mode),
    .replay_valid   (replay_valid_q),
    .channel_enable (channel_enable),
    .load_valid     (load_valid_q),
    .sum_beat       (sum_beat),
    .stage_valid    (stage_valid),
    .main_clock     (main_clock),
    .sum_clock      (sum_clock)
  );

  engine_sequencer u_sequencer (
    .clock            (core_clk),
    .gated_clock      (main_clock),
    .reset_n          (core_reset_n),
    .load_valid       (load_valid_q),
    .load_address     (load_addr_q),
    .load_data        (load_data_q),
    .sums             (sums),
    .carrier_phase    (carrier_phase),
    .code_phase       (code_phase),
    .store_valid      (store_valid),
    .store_address    (store_addr),
    .store_data       (store_data),
    .sum_write        (sum_write),
    .sum_beat         (sum_beat),
    .carrier_write    (carrier_write),
    .code_write       (code_write),
    .carrier_step     (carrier_step),
    .code_step        (code_step),
    .window           (window),
    .code_index       (code_index),
    .boc_enable       (boc_enable),
    .antenna_offset   (antenna_offset),
    .length_minus_one (length_minus_one),
    .spacing          (spacing),
    .channel_enable   (channel_enable),
    .dither           (dither)
  );

  // samples delayed to meet the carrier sectors
  always_ff @(posedge main_clock) begin
    replay_data_1 <= replay_data_q;
    replay_data_2 <= replay_data_1;
  end

  code_nco u_code_nco (
    .clock            (main_clock),
    .advance          (stage_valid[0]),
    .load             (code_write),
    .load_fraction    (load_data_q[19:0]),
    .step             (code_step),
    .start_index      (code_index),
    .length_minus_one (length_minus_one),
    .dither           (dither),
    .sample_chips     (sample_chips),
    .sample_top       (sample_top),
    .stored_phase     (code_phase)
  );

  code_replica u_code_replica (
    .clock         (main_clock),
    .sample_chips  (sample_chips),
    .sample_top    (sample_top),
    .window        (window),
    .spacing       (spacing),
    .boc_enable    (boc_enable),
    .replica       (replica)
  );

  carrier_nco u_carrier_nco (
    .clock          (main_clock),
    .advance        (stage_valid[1]),
    .load           (carrier_write),
    .load_phase     (load_data_q),
    .step           (carrier_step),
    .antenna_offset (antenna_offset),
    .phase          (carrier_phase),
    .sector         (sector)
  );

  wipeoff u_wipeoff (
    .clock   (main_clock),
    .sector  (sector),
    .samples (replay_data_2),
    .wiped   (wiped)
  );

  tap_bank u_taps (
    .clock      (main_clock),
    .sum_clock  (sum_clock),
    .wiped      (wiped),
    .replica    (replica),
    .accumulate (stage_valid[5]),
    .sum_write  (sum_write),
    .write_data (load_data_q),
    .sums       (sums)
  );

  engine_registers u_registers (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .replay_valid    (replay_valid_q),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .response_valid  (response_valid),
    .response_status (response_status),
    .response_data   (response_data)
  );

  ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .in_valid        (ring_in_valid),
    .in_data         (ring_in_data),
    .out_valid       (ring_out_valid),
    .out_data        (ring_out_data),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_valid  (response_valid),
    .response_status (response_status),
    .response_data   (response_data)
  );

`ifndef SYNTHESIS
  // From an arbitrary power-up state the reset pipeline may read asserted or released for a few edges before
  // the port reset reaches it, so the check starts once the reset has been held for 16 edges in a row.
  int unsigned core_reset_cycles = 0;
  logic core_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset_n !== 1'b0) begin
      core_reset_cycles <= 0;
    end else if (core_reset_cycles < 16) begin
      core_reset_cycles <= core_reset_cycles + 1;
    end else begin
      core_reset_seen <= 1'b1;
    end
  end

  // swap and load beats only once the pipeline has drained
  no_load_in_pass : assert property (
    @(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !core_reset_seen)
      load_valid_q |-> !(replay_valid_q | (|stage_valid[5:1]))
  );
`endif

endmodule
