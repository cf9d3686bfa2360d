module code_replica
  import mica_pkg::*;
(
  input  logic                 clock,
  input  logic [1:0][5:0]      sample_chips,
  input  logic [1:0][3:0]      sample_top,
  input  logic [63:0]          window,
  input  logic [3:0]           spacing,
  input  logic                 boc_enable,
  output logic [1:0][TAPS-1:0] replica
);

  logic [TAPS-1:0][9:0] window_offset;
  logic [1:0][TAPS-1:0][9:0] window_sum;
  logic [1:0][TAPS-1:0][5:0] chip_index;
  logic [1:0][TAPS-1:0] subcarrier;

  // tap offsets in 1/16 chip, settled before a pass starts
  always_ff @(posedge clock) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      window_offset[tap] <= 10'(64 + (PROMPT_TAP - tap) * int'(spacing));
    end
  end

  // window place of each tap
  always_comb begin
    for (int sample = 0; sample < 2; sample++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        window_sum[sample][tap] = {sample_chips[sample], sample_top[sample]} + window_offset[tap];
      end
    end
  end

  // bit 3 of the window place is bit 31 of the tap's chip fraction, which
  // gives the subcarrier sign
  always_ff @(posedge clock) begin
    for (int sample = 0; sample < 2; sample++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        chip_index[sample][tap] <= window_sum[sample][tap][9:4];
        subcarrier[sample][tap] <= boc_enable & window_sum[sample][tap][3];
      end
    end
  end

  // replica sign, 1 for -1
  always_ff @(posedge clock) begin
    for (int sample = 0; sample < 2; sample++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        replica[sample][tap] <= window[chip_index[sample][tap]] ^ subcarrier[sample][tap];
      end
    end
  end

endmodule
