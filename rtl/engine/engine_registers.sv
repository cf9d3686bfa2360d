module engine_registers
  import mica_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        replay_valid,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [15:0] request_address,
  output logic        response_valid,
  output logic [1:0]  response_status,
  output logic [63:0] response_data
);

  logic replay_last;
  logic pass_start;
  logic [31:0] pass_count;

  // passes counted at their first word, enabled channel or not
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      replay_last <= 1'b0;
      pass_count <= 32'd0;
    end else begin
      replay_last <= replay_valid;
      if (pass_start) begin
        pass_count <= pass_count + 32'd1;
      end
    end
  end

  assign pass_start = replay_valid & ~replay_last;

  // address and write come from the ring side and stay still while the request is open
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= request_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (request_valid) begin
      if (request_write) begin
        response_status <= STATUS_NO_REGISTER;
        response_data <= 64'd0;
      end else if (request_address == ENGINE_INFO_ADDRESS) begin
        response_status <= STATUS_DONE;
        response_data <= {60'd0, 4'(TAPS)};
      end else if (request_address == PASS_COUNT_ADDRESS) begin
        response_status <= STATUS_DONE;
        response_data <= {32'd0, pass_count};
      end else begin
        response_status <= STATUS_NO_REGISTER;
        response_data <= 64'd0;
      end
    end
  end

endmodule
