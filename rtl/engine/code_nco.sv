module code_nco (
  input  logic                 clock,
  input  logic                 advance,
  input  logic                 load,
  input  logic [19:0]          load_fraction,
  input  logic [33:0]          step,
  input  logic [11:0]          start_index,
  input  logic [11:0]          length_minus_one,
  input  logic [11:0]          dither,
  output logic [1:0][5:0]      sample_chips,
  output logic [1:0][3:0]      sample_top,
  output logic [31:0]          stored_phase
);

  logic [31:0] fraction;
  logic [7:0] chips;
  logic carry;
  logic [32:0] fraction_sum;
  logic [2:0] whole_step;
  logic [32:0] second_sum;
  logic [7:0] first_chips;
  logic [3:0] first_top;
  logic [3:0] second_top;
  logic second_carry;
  logic [32:0] rounded_sum;
  logic [12:0] index_sum;
  logic [19:0] round_fraction;
  logic round_carry;
  logic [12:0] round_index;
  logic [12:0] unwrapped;
  logic [13:0] wrapped;

  // the carry out of the fraction reaches the chip count one cycle later,
  // so the loop holds a single 32-bit add
  assign fraction_sum = {1'b0, fraction} + {1'b0, step[30:0], 1'b0};
  assign whole_step = advance ? step[33:31] : 3'd0;

  always_ff @(posedge clock) begin
    if (load) begin
      fraction <= {load_fraction, 12'd0};
      chips <= 8'd0;
      carry <= 1'b0;
    end else begin
      if (advance) begin
        fraction <= fraction_sum[31:0];
      end
      carry <= advance & fraction_sum[32];
      chips <= chips + 8'(whole_step) + 8'(carry);
    end
  end

  // sample phases
  assign second_sum = {1'b0, fraction} + {1'b0, step[31:0]};

  always_ff @(posedge clock) begin
    first_chips <= chips + 8'(carry);
    first_top <= fraction[31:28];
    second_top <= second_sum[31:28];
    second_carry <= second_sum[32];
  end

  always_ff @(posedge clock) begin
    sample_chips[0] <= first_chips[5:0];
    sample_top[0] <= first_top;
    sample_chips[1] <= first_chips[5:0] + 6'(step[33:32]) + 6'(second_carry);
    sample_top[1] <= second_top;
  end

  // stored phase with dither
  assign rounded_sum = {1'b0, fraction} + {21'd0, dither};
  assign index_sum = {1'b0, start_index} + {5'd0, chips};

  always_ff @(posedge clock) begin
    round_fraction <= rounded_sum[31:12];
    round_carry <= rounded_sum[32];
    round_index <= index_sum;
  end

  // one subtraction wraps it while a pass advances fewer than L - 2 chips
  assign unwrapped = round_index + 13'(round_carry);
  assign wrapped = {1'b0, round_index} + {2'b11, ~length_minus_one} + 14'(round_carry);

  always_ff @(posedge clock) begin
    stored_phase[19:0] <= round_fraction;
    stored_phase[31:20] <= wrapped[13] ? unwrapped[11:0] : wrapped[11:0];
  end

endmodule
