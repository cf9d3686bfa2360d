module ring_node
  import mica_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [63:0] request_data,
  input  logic        response_valid,
  input  logic [1:0]  response_status,
  input  logic [63:0] response_data
);

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_REQUEST,
    NODE_RESPOND
  } node_state_t;

  typedef enum logic [1:0] {
    ROUTE_NONE,
    ROUTE_FORWARD,
    ROUTE_CONSUME,
    ROUTE_DROP
  } route_t;

  logic in_valid_q;
  logic in_valid_last;
  logic [15:0] in_data_q;
  logic header;
  logic [3:0] header_hop;
  logic [1:0] header_type;
  logic header_is_request;
  logic header_for_node;
  route_t header_route;
  route_t route;
  logic [2:0] flit;
  logic consume_flit;
  logic forward_now;
  logic [15:0] forward_data;
  node_state_t state;
  logic [7:0] tag;
  logic write;
  logic undefined_type;
  logic [15:0] address;
  logic [63:0] payload;
  logic [1:0] status;
  logic sending;
  logic [2:0] send_flit;
  logic start_send;
  logic [2:0] response_flit_number;
  logic [15:0] response_flit;
  logic done;
  logic core_ready;
  logic [1:0] done_status;
  logic [63:0] done_data;

  // input flits are taken without reset, so that the tail of a packet cut by
  // a ring reset is seen as no head and ignored
  always_ff @(posedge ring_clk) begin
    in_valid_q <= in_valid;
    in_data_q <= in_data;
    in_valid_last <= in_valid_q;
  end

  // packet head
  assign header = in_valid_q & ~in_valid_last;
  assign header_hop = in_data_q[15:12];
  assign header_type = in_data_q[11:10];
  assign header_is_request = header_type != RING_RESPONSE;
  assign header_for_node = header_is_request & (header_hop == 4'd0);

  always_comb begin
    if (header_for_node) begin
      header_route = (state == NODE_IDLE) ? ROUTE_CONSUME : ROUTE_DROP;
    end else begin
      header_route = sending ? ROUTE_DROP : ROUTE_FORWARD;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      route <= ROUTE_NONE;
      flit <= 3'd0;
    end else if (header) begin
      route <= header_route;
      flit <= 3'd1;
    end else if (in_valid_q) begin
      if (flit != 3'd7) begin
        flit <= flit + 3'd1;
      end
    end else begin
      route <= ROUTE_NONE;
    end
  end

  // forwarding
  assign forward_now = in_valid_q & (header ? (header_route == ROUTE_FORWARD) : (route == ROUTE_FORWARD));
  assign forward_data = (header & header_is_request) ? {header_hop - 4'd1, in_data_q[11:0]} : in_data_q;

  // request capture
  assign consume_flit = in_valid_q & ~header & (route == ROUTE_CONSUME);

  always_ff @(posedge ring_clk) begin
    if (header & (header_route == ROUTE_CONSUME)) begin
      tag <= in_data_q[7:0];
      write <= header_type == RING_WRITE;
      undefined_type <= header_type == RING_UNDEFINED;
    end
    if (consume_flit & (flit == 3'd1)) begin
      address <= in_data_q;
    end
    if (consume_flit & (flit == 3'd2)) begin
      payload[63:48] <= in_data_q;
    end
    if (consume_flit & (flit == 3'd3)) begin
      payload[47:32] <= in_data_q;
    end
    if (consume_flit & (flit == 3'd4)) begin
      payload[31:16] <= in_data_q;
    end
    if (consume_flit & (flit == 3'd5)) begin
      payload[15:0] <= in_data_q;
    end
    if ((state == NODE_REQUEST) & done & ~write) begin
      payload <= done_data;
    end
  end

  // access state
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= NODE_IDLE;
      status <= STATUS_DONE;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (consume_flit & (flit == 3'd5)) begin
            if (undefined_type) begin
              status <= STATUS_NO_REGISTER;
              state <= NODE_RESPOND;
            end else if (~core_ready) begin
              status <= STATUS_NOT_READY;
              state <= NODE_RESPOND;
            end else begin
              state <= NODE_REQUEST;
            end
          end
        end
        NODE_REQUEST: begin
          if (~core_ready) begin
            status <= STATUS_NOT_READY;
            state <= NODE_RESPOND;
          end else if (done) begin
            status <= done_status;
            state <= NODE_RESPOND;
          end
        end
        NODE_RESPOND: begin
          if (sending & (send_flit == 3'd5)) begin
            state <= NODE_IDLE;
          end
        end
        default: begin
          state <= NODE_IDLE;
        end
      endcase
    end
  end

  // response insertion in a traffic gap
  assign start_send = (state == NODE_RESPOND) & ~sending & ~in_valid_q;
  assign response_flit_number = sending ? send_flit : 3'd0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      sending <= 1'b0;
      send_flit <= 3'd0;
    end else if (start_send) begin
      sending <= 1'b1;
      send_flit <= 3'd1;
    end else if (sending) begin
      if (send_flit == 3'd5) begin
        sending <= 1'b0;
      end
      send_flit <= send_flit + 3'd1;
    end
  end

  always_comb begin
    case (response_flit_number)
      3'd0: response_flit = {4'd0, RING_RESPONSE, status, tag};
      3'd1: response_flit = address;
      3'd2: response_flit = payload[63:48];
      3'd3: response_flit = payload[47:32];
      3'd4: response_flit = payload[31:16];
      default: response_flit = payload[15:0];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= forward_now | sending | start_send;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward_now) begin
      out_data <= forward_data;
    end else begin
      out_data <= response_flit;
    end
  end

  // crossing to the register port
  ring_handshake u_handshake (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .send            (state == NODE_REQUEST),
    .done            (done),
    .core_ready      (core_ready),
    .done_status     (done_status),
    .done_data       (done_data),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .request_valid   (request_valid),
    .response_valid  (response_valid),
    .response_status (response_status),
    .response_data   (response_data)
  );

  assign request_write = write;
  assign request_address = address;
  assign request_data = payload;

`ifndef SYNTHESIS
  // From an arbitrary power-up state the reset pipeline may read asserted or released for a few edges before
  // the port reset reaches it, so the check starts once the reset has been held for 8 edges in a row.
  int unsigned ring_reset_cycles = 0;
  logic ring_reset_seen = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b0) begin
      ring_reset_cycles <= 0;
    end else if (ring_reset_cycles < 8) begin
      ring_reset_cycles <= ring_reset_cycles + 1;
    end else begin
      ring_reset_seen <= 1'b1;
    end
  end

  never_forward_while_sending : assert property (
    @(posedge ring_clk) disable iff (ring_rst_n !== 1'b1 || !ring_reset_seen) !(forward_now & sending)
  );
`endif

endmodule
