module replay_tree (
  input  logic                 clock,
  input  logic                 reset_n,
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

  // align the read with the chunk buffer output register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[0], replay_read};
    end
  end

  always_ff @(posedge clock) begin
    ram_delay <= {ram_delay[0], replay_ram};
  end

  // root
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= read_delay[1];
    end
  end

  always_ff @(posedge clock) begin
    root_data <= chunk_data[ram_delay[1]];
  end

  // one branch for each column of four engines. The two are equal by
  // design and must be kept apart in synthesis.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      branch_valid <= 2'b00;
    end else begin
      branch_valid <= {2{root_valid}};
    end
  end

  always_ff @(posedge clock) begin
    branch_data <= {2{root_data}};
  end

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      engine_replay_valid[e] = branch_valid[e / 4];
      engine_replay_data[e] = branch_data[e / 4];
    end
  end

endmodule
