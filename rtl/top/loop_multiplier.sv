module loop_multiplier (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               start,
  input  logic               wide,
  input  logic signed [32:0] serial,
  input  logic signed [24:0] parallel,
  output logic signed [57:0] product
);

  logic signed [32:0] serial_held;
  logic signed [24:0] parallel_held;
  logic [2:0] digits_left;
  logic first_digit;
  logic part_valid;
  logic part_first;
  logic signed [29:0] part_high;
  logic signed [29:0] part_low;

  // the serial operand enters eight bits per cycle, top first, so that one
  // 25 x 9 array serves every product. The top digit keeps the sign. A narrow
  // operand of 25 bits is moved up eight places and takes three cycles, a
  // wide one of 33 bits four.
  always_ff @(posedge clock) begin
    if (start) begin
      serial_held <= wide ? serial : {serial[24:0], 8'd0};
      parallel_held <= parallel;
    end else if (digits_left != 3'd0) begin
      serial_held <= {1'b0, serial_held[23:0], 8'd0};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      digits_left <= 3'd0;
      part_valid <= 1'b0;
    end else begin
      if (start) begin
        digits_left <= wide ? 3'd4 : 3'd3;
      end else if (digits_left != 3'd0) begin
        digits_left <= digits_left - 3'd1;
      end
      part_valid <= (digits_left != 3'd0);
    end
  end

  // partial products of the digit's signed top five bits and plain low four,
  // added with the accumulation
  always_ff @(posedge clock) begin
    first_digit <= start;
    part_high <= parallel_held * $signed(serial_held[32:28]);
    part_low <= parallel_held * $signed({1'b0, serial_held[27:24]});
    part_first <= first_digit;
  end

  // accumulate, top digit first
  always_ff @(posedge clock) begin
    if (part_valid) begin
      product <= (part_first ? 58'sd0 : (product <<< 8)) + (58'(part_high) <<< 4) + 58'(part_low);
    end
  end

endmodule
