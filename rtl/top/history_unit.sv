module history_unit (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_mode,

  // phase history memory, address {epoch mod 16, channel}
  output logic         ram_enable,
  output logic         ram_write,
  output logic [10:0]  ram_address,
  output logic [38:0]  ram_write_data,
  input  logic [38:0]  ram_read_data,

  // loop processor
  input  logic         loop_request,
  input  logic [10:0]  loop_address,
  input  logic [38:0]  loop_data,
  output logic         loop_grant,

  // ring
  input  logic         ring_request,
  input  logic [10:0]  ring_address,
  output logic         ring_grant,
  output logic         ring_read_valid,
  output logic [38:0]  ring_read_data
);

  logic loop_take;
  logic ring_take;
  logic [2:0] ring_read_delay;
  logic access_enable;
  logic access_clock;

  // the loop processor goes first, so a ring read of the entry written in
  // the same cycle is served after the write and returns the new entry.
  assign loop_take = loop_request & ~loop_grant;
  assign ring_take = ring_request & ~ring_grant & ~loop_request;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= loop_take | ring_take;
      ram_write <= loop_take;
    end
  end

  // the address and entry load in every open cycle, but the memory samples
  // them only with its enable, which follows a cycle that opened the gate.
  assign access_enable = ~reset_n | loop_request | ring_request;

  clock_gate u_access_gate (
    .clock       (clock),
    .enable      (access_enable),
    .test_enable (test_mode),
    .gated_clock (access_clock)
  );

  always_ff @(posedge access_clock) begin
    if (loop_take) begin
      ram_address <= loop_address;
    end else begin
      ram_address <= ring_address;
    end
    ram_write_data <= loop_data;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      loop_grant <= 1'b0;
      ring_grant <= 1'b0;
      ring_read_delay <= 3'b000;
    end else begin
      loop_grant <= loop_take;
      ring_grant <= ring_take;
      ring_read_delay <= {ring_read_delay[1:0], ring_take};
    end
  end

  assign ring_read_valid = ring_read_delay[2];
  assign ring_read_data = ram_read_data;

endmodule
