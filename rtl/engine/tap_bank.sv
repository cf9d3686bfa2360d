module tap_bank
  import mica_pkg::*;
(
  input  logic                       clock,
  input  logic                       sum_clock,
  input  logic [1:0][1:0][1:0][5:0]  wiped,
  input  logic [1:0][TAPS-1:0]       replica,
  input  logic                       accumulate,
  input  logic [SUM_WORDS-1:0]       sum_write,
  input  logic [31:0]                write_data,
  output logic [SUM_WORDS-1:0][31:0] sums
);

  logic [3:0][6:0] pair_sum;
  logic [3:0][6:0] pair_difference;
  logic [SUM_WORDS-1:0][6:0] term;
  logic [SUM_WORDS-1:0] negate;

  // lanes are 2 * antenna + q, as in the sum addresses
  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      pair_sum[lane] <= 7'(signed'(wiped[0][lane / 2][lane % 2])) + 7'(signed'(wiped[1][lane / 2][lane % 2]));
      pair_difference[lane] <= 7'(signed'(wiped[0][lane / 2][lane % 2])) - 7'(signed'(wiped[1][lane / 2][lane % 2]));
    end
  end

  // x0 * m0 + x1 * m1 is the pair sum or difference, negated when m0 is -1
  always_ff @(posedge clock) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (replica[0][tap] == replica[1][tap]) begin
          term[4 * tap + lane] <= pair_sum[lane] ^ {7{replica[0][tap]}};
        end else begin
          term[4 * tap + lane] <= pair_difference[lane] ^ {7{replica[0][tap]}};
        end
        negate[4 * tap + lane] <= replica[0][tap];
      end
    end
  end

  for (genvar word = 0; word < SUM_WORDS; word++) begin : g_sum
    tap_accumulator u_accumulator (
      .clock      (sum_clock),
      .write      (sum_write[word]),
      .write_data (write_data),
      .accumulate (accumulate),
      .term       (term[word]),
      .negate     (negate[word]),
      .sum        (sums[word])
    );
  end

endmodule
