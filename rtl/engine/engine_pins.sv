module engine_pins (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        replay_valid,
  input  logic [31:0] replay_data,
  input  logic        load_valid,
  input  logic [5:0]  load_addr,
  input  logic [31:0] load_data,
  output logic        core_reset_n,
  output logic        ring_reset_n,
  output logic        replay_valid_q,
  output logic [31:0] replay_data_q,
  output logic        load_valid_q,
  output logic [5:0]  load_addr_q,
  output logic [31:0] load_data_q
);

  // beats are qualified by the reset of the same cycle, so the logic behind
  // sees a beat only together with its released reset
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
    replay_valid_q <= replay_valid & core_rst_n;
    replay_data_q <= replay_data;
    load_valid_q <= load_valid & core_rst_n;
    load_addr_q <= load_addr;
    load_data_q <= load_data;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

endmodule
