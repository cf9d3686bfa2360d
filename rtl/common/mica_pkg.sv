package mica_pkg;

  // engine size
  parameter int TAPS = 7;
  parameter int PROMPT_TAP = (TAPS - 1) / 2;
  parameter int SUM_WORDS = 4 * TAPS;

  // load and store word map
  parameter int SWAP_LATENCY = 2;
  parameter logic [5:0] ADDRESS_CARRIER_PHASE = 6'd32;
  parameter logic [5:0] ADDRESS_CARRIER_INCREMENT = 6'd33;
  parameter logic [5:0] ADDRESS_CODE_PHASE = 6'd34;
  parameter logic [5:0] ADDRESS_CODE_INCREMENT = 6'd35;
  parameter logic [5:0] ADDRESS_WINDOW_LOW = 6'd36;
  parameter logic [5:0] ADDRESS_WINDOW_HIGH = 6'd37;
  parameter logic [5:0] ADDRESS_CONTROL = 6'd38;

  // control word fields
  parameter int CONTROL_NARROW = 0;
  parameter int CONTROL_BOC = 2;
  parameter int CONTROL_OFFSET = 3;
  parameter int CONTROL_LENGTH = 11;
  parameter int CONTROL_SPACING = 23;
  parameter int CONTROL_ENABLE = 27;

  // code phase dither
  parameter logic [15:0] DITHER_SEED = 16'hACE1;

  // ring packets
  parameter int RING_FLITS = 6;
  parameter logic [1:0] RING_READ = 2'd0;
  parameter logic [1:0] RING_WRITE = 2'd1;
  parameter logic [1:0] RING_RESPONSE = 2'd2;
  parameter logic [1:0] RING_UNDEFINED = 2'd3;
  parameter logic [1:0] STATUS_DONE = 2'd0;
  parameter logic [1:0] STATUS_NOT_READY = 2'd1;
  parameter logic [1:0] STATUS_NO_REGISTER = 2'd2;
  parameter logic [1:0] STATUS_NO_NODE = 2'd3;

  // engine registers
  parameter logic [15:0] ENGINE_INFO_ADDRESS = 16'h0000;
  parameter logic [15:0] PASS_COUNT_ADDRESS = 16'h0001;

endpackage
