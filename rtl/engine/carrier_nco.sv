module carrier_nco (
  input  logic                 clock,
  input  logic                 advance,
  input  logic                 load,
  input  logic [31:0]          load_phase,
  input  logic [31:0]          step,
  input  logic [7:0]           antenna_offset,
  output logic [31:0]          phase,
  output logic [1:0][1:0][2:0] sector
);

  logic [31:0] offset_step;
  logic [31:0] second_phase;
  logic [31:0] second_phase_offset;
  logic [7:0] first_phase_offset;

  always_ff @(posedge clock) begin
    offset_step <= step + {antenna_offset, 24'd0};
  end

  // phase loop
  always_ff @(posedge clock) begin
    if (load) begin
      phase <= load_phase;
    end else if (advance) begin
      phase <= phase + {step[30:0], 1'b0};
    end
  end

  // antenna 1 keeps a fixed offset from antenna 0, so one loop serves both
  assign second_phase = phase + step;
  assign second_phase_offset = phase + offset_step;
  assign first_phase_offset = phase[31:24] + antenna_offset;

  always_ff @(posedge clock) begin
    sector[0][0] <= phase[31:29];
    sector[0][1] <= first_phase_offset[7:5];
    sector[1][0] <= second_phase[31:29];
    sector[1][1] <= second_phase_offset[31:29];
  end

endmodule
