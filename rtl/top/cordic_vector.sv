module cordic_vector (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               start,
  input  logic               quarter_turn,
  input  logic signed [26:0] x_in,
  input  logic signed [26:0] y_in,
  output logic signed [15:0] angle
);

  // the angle keeps 20 bits, which are all that reach the result.
  logic signed [27:0] x;
  logic signed [27:0] y;
  logic signed [19:0] z;
  logic [4:0] iteration;
  logic [3:0] x_shift;
  logic [3:0] y_shift;
  logic zero;
  logic signed [27:0] x_start;
  logic signed [27:0] y_start;
  logic signed [19:0] z_start;
  logic signed [27:0] x_shifted;
  logic signed [27:0] y_shifted;
  logic [17:0] step_angle;

  // pre-rotation into the right half plane
  always_comb begin
    x_start = 28'(x_in);
    y_start = 28'(y_in);
    z_start = '0;
    if (x_in < 0) begin
      if (!quarter_turn) begin
        x_start = -28'(x_in);
        y_start = -28'(y_in);
      end else if (y_in >= 0) begin
        x_start = 28'(y_in);
        y_start = -28'(x_in);
        z_start = 20'sd262144;
      end else begin
        x_start = -28'(y_in);
        y_start = 28'(x_in);
        z_start = -20'sd262144;
      end
    end
  end

  // round(atan(2^-i) / (2 pi) * 2^20)
  always_comb begin
    case (iteration[3:0])
      4'd0: step_angle = 18'd131072;
      4'd1: step_angle = 18'd77376;
      4'd2: step_angle = 18'd40884;
      4'd3: step_angle = 18'd20753;
      4'd4: step_angle = 18'd10417;
      4'd5: step_angle = 18'd5213;
      4'd6: step_angle = 18'd2607;
      4'd7: step_angle = 18'd1304;
      4'd8: step_angle = 18'd652;
      4'd9: step_angle = 18'd326;
      4'd10: step_angle = 18'd163;
      4'd11: step_angle = 18'd81;
      4'd12: step_angle = 18'd41;
      4'd13: step_angle = 18'd20;
      4'd14: step_angle = 18'd10;
      default: step_angle = 18'd5;
    endcase
  end

  assign x_shifted = x >>> x_shift;
  assign y_shifted = y >>> y_shift;

  // iteration count, 16 means idle
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      iteration <= 5'd16;
    end else if (start) begin
      iteration <= 5'd0;
    end else if (!iteration[4]) begin
      iteration <= iteration + 5'd1;
    end
  end

  // each shifter reads its own copy of the iteration count on every bit.
  always_ff @(posedge clock) begin
    if (start) begin
      x_shift <= '0;
      y_shift <= '0;
    end else if (!iteration[4]) begin
      x_shift <= iteration[3:0] + 4'd1;
      y_shift <= iteration[3:0] + 4'd1;
    end
  end

  // one iteration per cycle
  always_ff @(posedge clock) begin
    if (start) begin
      x <= x_start;
      y <= y_start;
      z <= z_start;
      zero <= (x_in == 0) && (y_in == 0);
    end else if (!iteration[4]) begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + 20'(step_angle);
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - 20'(step_angle);
      end
    end
  end

  assign angle = zero ? 16'sd0 : z[19:4];

endmodule
