module wipeoff (
  input  logic                      clock,
  input  logic [1:0][1:0][2:0]      sector,
  input  logic [31:0]               samples,
  output logic [1:0][1:0][1:0][5:0] wiped
);

  // wiped values are indexed [sample][antenna][0 for I, 1 for Q]
  logic signed [5:0] in_phase [2][2];
  logic signed [5:0] quadrature [2][2];
  logic signed [5:0] wiped_in_phase [2][2];
  logic signed [5:0] wiped_quadrature [2][2];

  always_comb begin
    for (int sample = 0; sample < 2; sample++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        in_phase[sample][antenna] = 6'(signed'(samples[16 * sample + 8 * antenna +: 4]));
        quadrature[sample][antenna] = 6'(signed'(samples[16 * sample + 8 * antenna + 4 +: 4]));
      end
    end
  end

  // multiply by exp(-j theta)
  always_comb begin
    for (int sample = 0; sample < 2; sample++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        case (sector[sample][antenna])
          3'd0: begin
            wiped_in_phase[sample][antenna] = 2 * in_phase[sample][antenna] + quadrature[sample][antenna];
            wiped_quadrature[sample][antenna] = 2 * quadrature[sample][antenna] - in_phase[sample][antenna];
          end
          3'd1: begin
            wiped_in_phase[sample][antenna] = in_phase[sample][antenna] + 2 * quadrature[sample][antenna];
            wiped_quadrature[sample][antenna] = quadrature[sample][antenna] - 2 * in_phase[sample][antenna];
          end
          3'd2: begin
            wiped_in_phase[sample][antenna] = 2 * quadrature[sample][antenna] - in_phase[sample][antenna];
            wiped_quadrature[sample][antenna] = -quadrature[sample][antenna] - 2 * in_phase[sample][antenna];
          end
          3'd3: begin
            wiped_in_phase[sample][antenna] = quadrature[sample][antenna] - 2 * in_phase[sample][antenna];
            wiped_quadrature[sample][antenna] = -2 * quadrature[sample][antenna] - in_phase[sample][antenna];
          end
          3'd4: begin
            wiped_in_phase[sample][antenna] = -2 * in_phase[sample][antenna] - quadrature[sample][antenna];
            wiped_quadrature[sample][antenna] = in_phase[sample][antenna] - 2 * quadrature[sample][antenna];
          end
          3'd5: begin
            wiped_in_phase[sample][antenna] = -in_phase[sample][antenna] - 2 * quadrature[sample][antenna];
            wiped_quadrature[sample][antenna] = 2 * in_phase[sample][antenna] - quadrature[sample][antenna];
          end
          3'd6: begin
            wiped_in_phase[sample][antenna] = in_phase[sample][antenna] - 2 * quadrature[sample][antenna];
            wiped_quadrature[sample][antenna] = quadrature[sample][antenna] + 2 * in_phase[sample][antenna];
          end
          default: begin
            wiped_in_phase[sample][antenna] = 2 * in_phase[sample][antenna] - quadrature[sample][antenna];
            wiped_quadrature[sample][antenna] = 2 * quadrature[sample][antenna] + in_phase[sample][antenna];
          end
        endcase
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int sample = 0; sample < 2; sample++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        wiped[sample][antenna][0] <= wiped_in_phase[sample][antenna];
        wiped[sample][antenna][1] <= wiped_quadrature[sample][antenna];
      end
    end
  end

endmodule
