module replay_tree (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 test_mode,
  input  logic                 replay_read,
  input  logic [1:0]           replay_ram,
  input  logic [3:0][31:0]     chunk_data,
  output logic [7:0]           engine_replay_valid,
  output logic [7:0][31:0]     engine_replay_data
);

  logic [1:0] read_delay;
  logic [1:0][1:0] ram_delay;
  logic root_valid;
  logic [31:0] root_data;
  logic [1:0] branch_valid;
  logic [1:0][31:0] branch_data;
  logic root_enable;
  logic branch_enable;
  logic root_clock;
  logic branch_clock;

  // clock gates
  assign root_enable = ~reset_n | replay_read | read_delay[0] | read_delay[1] | root_valid;
  assign branch_enable = ~reset_n | root_valid | branch_valid[0] | branch_valid[1];

  clock_gate u_root_gate (
    .clock       (clock),
    .enable      (root_enable),
    .test_enable (test_mode),
    .gated_clock (root_clock)
  );

  clock_gate u_branch_gate (
    .clock       (clock),
    .enable      (branch_enable),
    .test_enable (test_mode),
    .gated_clock (branch_clock)
  );

  // align the read with the chunk buffer output register
  always_ff @(posedge root_clock) begin
    if (!reset_n) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[0], replay_read};
    end
  end

  always_ff @(posedge root_clock) begin
    ram_delay <= {ram_delay[0], replay_ram};
  end

  // root
  always_ff @(posedge root_clock) begin
    if (!reset_n) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= read_delay[1];
    end
  end

  always_ff @(posedge root_clock) begin
    root_data <= chunk_data[ram_delay[1]];
  end

  // one branch for each column of four engines. The two are equal by
  // design and must be kept apart in synthesis.
  always_ff @(posedge branch_clock) begin
    if (!reset_n) begin
      branch_valid <= 2'b00;
    end else begin
      branch_valid <= {2{root_valid}};
    end
  end

  always_ff @(posedge branch_clock) begin
    branch_data <= {2{root_data}};
  end

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      engine_replay_valid[e] = branch_valid[e / 4];
      engine_replay_data[e] = branch_data[e / 4];
    end
  end

endmodule
