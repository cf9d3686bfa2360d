module sum_normalizer (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               start,
  input  logic               valid,
  input  logic [63:0]        data,
  output logic               ready,
  input  logic [2:0]         first_select,
  input  logic [2:0]         second_select,
  output logic signed [24:0] first,
  output logic signed [24:0] second
);

  logic [31:0] value [8];
  logic [2:0] count;
  logic measure;
  logic [4:0] arrival_top;
  logic [4:0] prompt0_top;
  logic [4:0] prompt1_top;
  logic [4:0] early_late_top;

  function automatic logic [31:0] magnitude(input logic [31:0] word);
    return word[31] ? -word : word;
  endfunction

  function automatic logic [4:0] top_bit(input logic [31:0] word);
    top_bit = '0;
    for (int k = 1; k < 32; k++) begin
      if (word[k]) begin
        top_bit = 5'(k);
      end
    end
  endfunction

  // shifting the value up 23 places and then down by the top bit of its
  // group puts that top bit at bit 23, rounding toward minus infinity.
  function automatic logic signed [24:0] normalize(input logic [31:0] word, input logic [4:0] top);
    logic signed [54:0] shifted;
    shifted = $signed({word, 23'd0}) >>> top;
    return shifted[24:0];
  endfunction

  function automatic logic [4:0] group_top(input logic [2:0] index);
    case (index[2:1])
      2'd0: return prompt0_top;
      2'd1: return prompt1_top;
      default: return early_late_top;
    endcase
  endfunction

  // pairs arrive in the order P0, P1, E, L and move down one place at each
  // arrival, so that the four end in that order with I below Q. Each prompt
  // pair is a group of its own and E and L form one group. A pair is measured
  // in the cycle after its arrival, while it is in the top place.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count <= '0;
      measure <= 1'b0;
    end else if (start) begin
      count <= '0;
      measure <= 1'b0;
    end else begin
      if (valid) begin
        count <= count + 3'd1;
      end
      measure <= valid;
    end
  end

  always_ff @(posedge clock) begin
    if (valid) begin
      for (int index = 0; index < 6; index++) begin
        value[index] <= value[index + 2];
      end
      value[6] <= data[31:0];
      value[7] <= data[63:32];
    end
  end

  assign arrival_top = top_bit(magnitude(value[6]) | magnitude(value[7]));

  always_ff @(posedge clock) begin
    if (measure) begin
      case (count)
        3'd1: prompt0_top <= arrival_top;
        3'd2: prompt1_top <= arrival_top;
        3'd3: early_late_top <= arrival_top;
        default: early_late_top <= (arrival_top > early_late_top) ? arrival_top : early_late_top;
      endcase
    end
  end

  assign ready = (count == 3'd4) && !measure;

  // the outputs are registered, so the selects name the values of the next
  // cycle. The values stay unchanged from ready until the next start.
  always_ff @(posedge clock) begin
    first <= normalize(value[first_select], group_top(first_select));
    second <= normalize(value[second_select], group_top(second_select));
  end

endmodule
