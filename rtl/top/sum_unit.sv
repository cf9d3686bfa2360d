module sum_unit
  import mica_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     test_mode,

  // one sum memory per tap, address {channel, antenna}, word {Q, I}
  output logic [TAPS-1:0]          ram_enable,
  output logic [TAPS-1:0]          ram_write,
  output logic [TAPS-1:0][7:0]     ram_address,
  output logic [TAPS-1:0][63:0]    ram_write_data,
  input  logic [TAPS-1:0][63:0]    ram_read_data,

  // turnaround
  input  logic                     reserved,
  input  logic [TAPS-1:0]          turn_read,
  input  logic [TAPS-1:0][7:0]     turn_read_address,
  input  logic [TAPS-1:0]          turn_capture,
  input  logic [TAPS-1:0]          turn_write,
  input  logic [TAPS-1:0][7:0]     turn_write_address,
  input  logic [TAPS-1:0][2:0]     turn_engine,
  input  logic [7:0][31:0]         store_data,

  // loop processor
  input  logic                     loop_request,
  input  logic [2:0]               loop_tap,
  input  logic [6:0]               loop_channel,
  input  logic                     loop_antenna,
  output logic                     loop_grant,
  output logic                     loop_read_valid,
  output logic [63:0]              loop_read_data,

  // ring
  input  logic                     ring_request,
  input  logic [2:0]               ring_tap,
  input  logic [6:0]               ring_channel,
  input  logic                     ring_antenna,
  output logic                     ring_grant,
  output logic                     ring_read_valid,
  output logic [63:0]              ring_read_data
);

  logic loop_take;
  logic ring_take;
  logic [TAPS-1:0] loop_hit;
  logic [TAPS-1:0] ring_hit;
  logic [TAPS-1:0][31:0] engine_data;
  logic [2:0] loop_read_delay;
  logic [2:0] ring_read_delay;
  logic [2:0][2:0] loop_tap_delay;
  logic [2:0] ring_tap_latched;
  logic access_enable;
  logic access_clock;

  // arbitration: turnaround, then loop processor, then ring
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      loop_hit[k] = loop_tap == 3'(k);
      ring_hit[k] = ring_tap == 3'(k);
    end
  end

  assign loop_take = loop_request & ~loop_grant & ~reserved & ~|(loop_hit & (turn_read | turn_write));
  assign ring_take = ring_request & ~ring_grant & ~reserved & ~|(ring_hit & (turn_read | turn_write)) & ~loop_request;

  // store routing straight from the engine pins
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      engine_data[k] = store_data[turn_engine[k]];
    end
  end

  // clock of the access registers, open in any cycle that can load one
  assign access_enable = ~reset_n | (|turn_read) | (|turn_capture) | (|turn_write) | loop_request | loop_read_delay[0] | loop_read_delay[1] | ring_request;

  clock_gate u_access_gate (
    .clock       (clock),
    .enable      (access_enable),
    .test_enable (test_mode),
    .gated_clock (access_clock)
  );

  // memory pins
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ram_enable <= '0;
      ram_write <= '0;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        ram_enable[k] <= turn_read[k] | turn_write[k] | (loop_take & loop_hit[k]) | (ring_take & ring_hit[k]);
        ram_write[k] <= turn_write[k];
      end
    end
  end

  // the address loads in every open cycle, but the memory samples it only
  // with its enable, which follows a cycle that opened the gate.
  always_ff @(posedge access_clock) begin
    for (int k = 0; k < TAPS; k++) begin
      if (turn_read[k]) begin
        ram_address[k] <= turn_read_address[k];
      end else if (turn_write[k]) begin
        ram_address[k] <= turn_write_address[k];
      end else if (loop_take & loop_hit[k]) begin
        ram_address[k] <= {loop_channel, loop_antenna};
      end else begin
        ram_address[k] <= {ring_channel, ring_antenna};
      end
    end
  end

  // I waits in the write register until Q arrives the next cycle
  always_ff @(posedge access_clock) begin
    for (int k = 0; k < TAPS; k++) begin
      if (turn_capture[k]) begin
        ram_write_data[k][31:0] <= engine_data[k];
      end
      if (turn_write[k]) begin
        ram_write_data[k][63:32] <= engine_data[k];
      end
    end
  end

  // grants in the access cycle, read data two cycles later
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      loop_grant <= 1'b0;
      ring_grant <= 1'b0;
      loop_read_delay <= 3'b000;
      ring_read_delay <= 3'b000;
    end else begin
      loop_grant <= loop_take;
      ring_grant <= ring_take;
      loop_read_delay <= {loop_read_delay[1:0], loop_take};
      ring_read_delay <= {ring_read_delay[1:0], ring_take};
    end
  end

  // the tap shifts only while the gate is open, which covers the take and
  // the two cycles after it, the only shifts that a loop read uses.
  always_ff @(posedge access_clock) begin
    loop_tap_delay <= {loop_tap_delay[1:0], loop_tap};
    if (ring_take) begin
      ring_tap_latched <= ring_tap;
    end
  end

  assign loop_read_valid = loop_read_delay[2];
  assign loop_read_data = ram_read_data[loop_tap_delay[2]];
  assign ring_read_valid = ring_read_delay[2];
  assign ring_read_data = ram_read_data[ring_tap_latched];

endmodule
