module ring_handshake
  import mica_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        send,
  output logic        done,
  output logic        core_ready,
  output logic [1:0]  done_status,
  output logic [63:0] done_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        request_valid,
  input  logic        response_valid,
  input  logic [1:0]  response_status,
  input  logic [63:0] response_data
);

  logic ring_side_reset_n;
  logic request_level;
  logic acknowledge_seen;
  logic ring_ready;
  logic core_side_reset_n;
  logic request_seen;
  logic acknowledge_level;
  logic issued;
  logic abandoned;
  logic [4:0] settle;
  logic stale;
  logic stale_answer;
  logic request_settled;
  logic answer_out;
  logic start;
  logic accept;
  logic [1:0] held_status;
  logic [63:0] held_data;

  // ring side
  sync_bits u_core_reset_sync (
    .clock   (ring_clk),
    .reset_n (ring_rst_n),
    .d       (core_rst_n),
    .q       (core_ready)
  );

  assign ring_side_reset_n = ring_rst_n & core_ready;

  sync_bits u_acknowledge_sync (
    .clock   (ring_clk),
    .reset_n (ring_side_reset_n),
    .d       (acknowledge_level),
    .q       (acknowledge_seen)
  );

  // four-phase request
  always_ff @(posedge ring_clk) begin
    if (!ring_side_reset_n) begin
      request_level <= 1'b0;
    end else if (send & ~request_level & ~acknowledge_seen) begin
      request_level <= 1'b1;
    end else if (request_level & acknowledge_seen) begin
      request_level <= 1'b0;
    end
  end

  assign done = request_level & acknowledge_seen;
  assign done_status = held_status;
  assign done_data = held_data;

  // core side
  sync_bits u_ring_reset_sync (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .d       (ring_rst_n),
    .q       (ring_ready)
  );

  assign core_side_reset_n = core_rst_n & ring_ready;

  sync_bits u_request_sync (
    .clock   (core_clk),
    .reset_n (core_side_reset_n),
    .d       (request_level),
    .q       (request_seen)
  );

  // a request seen within 32 cycles of the core reset's release is answered and not issued, because
  // the core may have taken it before the reset, or the ring side may still see the reset a ring cycle
  // late and answer it with status 1 itself: with the answer still out from before the reset, or else
  // with status 1
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle <= 5'd0;
    end else if (~&settle) begin
      settle <= settle + 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_side_reset_n) begin
      stale <= 1'b1;
    end else if (&settle & ~request_seen) begin
      stale <= 1'b0;
    end
  end

  assign stale_answer = stale & request_seen & ~acknowledge_level;
  assign request_settled = settle[4] | settle[3];
  assign start = request_seen & ~acknowledge_level & ~issued & ~stale;
  assign accept = response_valid & issued & ~abandoned & request_seen;

  always_ff @(posedge core_clk) begin
    if (!core_side_reset_n) begin
      acknowledge_level <= 1'b0;
    end else if (accept | stale_answer) begin
      acknowledge_level <= 1'b1;
    end else if (~request_seen) begin
      acknowledge_level <= 1'b0;
    end
  end

  // an access given up by a ring reset keeps the register port until its
  // response returns, so that response is never taken for the next access
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
      issued <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      request_valid <= start;
      if (start) begin
        issued <= 1'b1;
      end else if (response_valid) begin
        issued <= 1'b0;
      end
      if (response_valid) begin
        abandoned <= 1'b0;
      end else if (issued & ~request_seen) begin
        abandoned <= 1'b1;
      end
    end
  end

  // an answer is out from the rise of its acknowledge until the request is seen low, eight cycles or more
  // after a core reset's release, when the request synchronizer has filled again. a core reset leaves the
  // flag, since the ring side may still be taking that answer: a request seen after the reset is then
  // answered again with the held status and data unchanged, and status 1 is written only while no answer is out
  always_ff @(posedge core_clk) begin
    if (accept | stale_answer) begin
      answer_out <= 1'b1;
    end else if (~request_seen & request_settled) begin
      answer_out <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      held_status <= response_status;
      held_data <= response_data;
    end else if (stale_answer & ~answer_out) begin
      held_status <= STATUS_NOT_READY;
    end
  end

`ifndef SYNTHESIS
  // From an arbitrary power-up state the reset pipeline may read asserted or released for a few edges before
  // the port reset reaches it, so the check starts once the reset has been held for 16 edges in a row.
  int unsigned core_reset_cycles = 0;
  logic core_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_rst_n !== 1'b0) begin
      core_reset_cycles <= 0;
    end else if (core_reset_cycles < 16) begin
      core_reset_cycles <= core_reset_cycles + 1;
    end else begin
      core_reset_seen <= 1'b1;
    end
  end

  response_while_issued : assert property (
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !core_reset_seen) response_valid |-> issued
  );
`endif

endmodule
