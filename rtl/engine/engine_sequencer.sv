module engine_sequencer
  import mica_pkg::*;
(
  input  logic                       clock,
  input  logic                       gated_clock,
  input  logic                       reset_n,
  input  logic                       load_valid,
  input  logic [5:0]                 load_address,
  input  logic [31:0]                load_data,
  input  logic [SUM_WORDS-1:0][31:0] sums,
  input  logic [31:0]                carrier_phase,
  input  logic [31:0]                code_phase,
  output logic                       store_valid,
  output logic [5:0]                 store_address,
  output logic [31:0]                store_data,
  output logic [SUM_WORDS-1:0]       sum_write,
  output logic                       sum_beat,
  output logic                       carrier_write,
  output logic                       code_write,
  output logic [31:0]                carrier_step,
  output logic [33:0]                code_step,
  output logic [63:0]                window,
  output logic [11:0]                code_index,
  output logic                       boc_enable,
  output logic [7:0]                 antenna_offset,
  output logic [11:0]                length_minus_one,
  output logic [3:0]                 spacing,
  output logic                       channel_enable,
  output logic [11:0]                dither
);

  logic carrier_increment_write;
  logic code_increment_write;
  logic window_low_write;
  logic window_high_write;
  logic control_write;
  logic narrow;
  logic swap;
  logic [31:0] carrier_increment;
  logic [31:0] code_increment;
  logic [31:0] carrier_tripled;
  logic [33:0] code_tripled;
  logic [15:0] dither_state;
  logic dither_feedback;
  logic [31:0] swap_value;

  // beat decode
  always_comb begin
    for (int word = 0; word < SUM_WORDS; word++) begin
      sum_write[word] = load_valid & (load_address == 6'(word));
    end
  end

  assign sum_beat = load_valid & (load_address < 6'(SUM_WORDS));
  assign carrier_write = load_valid & (load_address == ADDRESS_CARRIER_PHASE);
  assign carrier_increment_write = load_valid & (load_address == ADDRESS_CARRIER_INCREMENT);
  assign code_write = load_valid & (load_address == ADDRESS_CODE_PHASE);
  assign code_increment_write = load_valid & (load_address == ADDRESS_CODE_INCREMENT);
  assign window_low_write = load_valid & (load_address == ADDRESS_WINDOW_LOW);
  assign window_high_write = load_valid & (load_address == ADDRESS_WINDOW_HIGH);
  assign control_write = load_valid & (load_address == ADDRESS_CONTROL);
  assign swap = sum_beat | carrier_write | code_write;

  // channel words
  always_ff @(posedge gated_clock) begin
    if (carrier_increment_write) begin
      carrier_increment <= load_data;
    end
    if (code_increment_write) begin
      code_increment <= load_data;
    end
    if (window_low_write) begin
      window[31:0] <= load_data;
    end
    if (window_high_write) begin
      window[63:32] <= load_data;
    end
    if (code_write) begin
      code_index <= load_data[31:20];
    end
  end

  // increments, tripled in narrow mode
  assign narrow = load_data[CONTROL_NARROW];
  assign carrier_tripled = carrier_increment + {carrier_increment[30:0], 1'b0};
  assign code_tripled = {2'b00, code_increment} + {1'b0, code_increment, 1'b0};

  always_ff @(posedge gated_clock) begin
    if (control_write) begin
      carrier_step <= narrow ? carrier_tripled : carrier_increment;
      code_step <= narrow ? code_tripled : {2'b00, code_increment};
    end
  end

  // control word and dither
  assign dither_feedback = dither_state[15] ^ dither_state[13] ^ dither_state[12] ^ dither_state[10];

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      boc_enable <= 1'b0;
      antenna_offset <= 8'd0;
      length_minus_one <= 12'd0;
      spacing <= 4'd0;
      channel_enable <= 1'b0;
      dither_state <= DITHER_SEED;
    end else if (control_write) begin
      boc_enable <= load_data[CONTROL_BOC];
      antenna_offset <= load_data[CONTROL_OFFSET +: 8];
      length_minus_one <= load_data[CONTROL_LENGTH +: 12];
      spacing <= load_data[CONTROL_SPACING +: 4];
      channel_enable <= load_data[CONTROL_ENABLE];
      dither_state <= {dither_state[14:0], dither_feedback};
    end
  end

  assign dither = dither_state[11:0];

  // store beats
  always_comb begin
    swap_value = '0;
    for (int word = 0; word < SUM_WORDS; word++) begin
      swap_value = swap_value | ({32{sum_write[word]}} & sums[word]);
    end
    swap_value = swap_value | ({32{carrier_write}} & carrier_phase);
    swap_value = swap_value | ({32{code_write}} & code_phase);
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= swap;
    end
  end

  always_ff @(posedge clock) begin
    if (swap) begin
      store_address <= load_address;
      store_data <= swap_value;
    end
  end

endmodule
