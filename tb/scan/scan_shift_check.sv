module scan_shift_check #(
  parameter int PORTS = 4,
  parameter int WINDOW = 128,
  parameter int MARGIN = 64,
  parameter real PERIOD_NS = 10.0
) (
  output logic             scan_clk,
  output logic [PORTS-1:0] scan_in,
  input  logic [PORTS-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  int length [PORTS];
  int shift [PORTS];
  logic inversion [PORTS];
  string name [PORTS];
  logic [PORTS-1:0] driven [];
  logic [PORTS-1:0] seen [];
  logic [31:0] pattern [PORTS];
  int cycles;
  int failures;

  initial begin
    string path;
    int file;
    int port;
    int fields;
    int longest;

    scan_clk = 1'b0;
    scan_in = '0;

    // expected shift of each port
    if (!$value$plusargs("expect=%s", path)) begin
      $fatal(1, "scan shift: no +expect=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", path);
    end
    longest = 0;
    for (int index = 0; index < PORTS; index++) begin
      int read_length;
      int read_shift;
      int read_inversion;
      logic [8*48-1:0] read_name;
      fields = $fscanf(file, "%d %d %d %d %s\n", port, read_length, read_shift, read_inversion, read_name);
      if (fields != 5 || port != index) begin
        $fatal(1, "scan shift: line %0d of %s is not port %0d", index + 1, path, index);
      end
      length[index] = read_length;
      shift[index] = read_shift;
      inversion[index] = read_inversion[0];
      name[index] = string'(read_name);
      if (read_shift > longest) begin
        longest = read_shift;
      end
    end
    if (!$feof(file) && $fscanf(file, "%d", port) == 1) begin
      $fatal(1, "scan shift: %s lists more than %0d ports", path, PORTS);
    end
    $fclose(file);

    // a different pseudo-random stream into every port. it runs MARGIN cycles past the longest chain, so
    // that a chain longer than its list is still measured, and then WINDOW more cycles to compare
    cycles = longest + MARGIN + WINDOW;
    driven = new[cycles];
    seen = new[cycles];
    for (int index = 0; index < PORTS; index++) begin
      pattern[index] = 32'h2545f491 ^ (32'h9e3779b9 * (index + 1));
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int index = 0; index < PORTS; index++) begin
        driven[cycle][index] = pattern[index][0];
        pattern[index] ^= pattern[index] << 13;
        pattern[index] ^= pattern[index] >> 17;
        pattern[index] ^= pattern[index] << 5;
      end
    end

    // shift: drive a quarter period after the rising edge, sample just before the next one
    #(PERIOD_NS * 4);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_clk = 1'b1;
      #(PERIOD_NS / 4);
      scan_in = driven[cycle];
      #(PERIOD_NS / 4);
      scan_clk = 1'b0;
      #(PERIOD_NS * 0.4);
      seen[cycle] = scan_out;
      #(PERIOD_NS * 0.1);
    end

    // each port against its own stream
    failures = 0;
    $display("port  length  expected inv  measured inv  chain             result");
    for (int index = 0; index < PORTS; index++) begin
      int measured;
      logic measured_inversion;
      string result;
      string label;

      measured = -1;
      measured_inversion = 1'b0;
      for (int delay = 0; delay <= cycles - WINDOW && measured < 0; delay++) begin
        logic flip;
        logic match;
        flip = seen[delay][index] ^ driven[0][index];
        match = (flip === 1'b0 || flip === 1'b1);
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = (seen[cycle][index] === (driven[cycle - delay][index] ^ flip));
        end
        if (match) begin
          measured = delay;
          measured_inversion = flip;
        end
      end

      if (measured < 0) begin
        result = "FAIL no copy of the pattern";
      end else if (measured != shift[index]) begin
        result = "FAIL length";
      end else if (measured_inversion != inversion[index]) begin
        result = "FAIL inversion";
      end else begin
        result = "pass";
      end
      if (result != "pass") begin
        failures++;
      end
      label = name[index];
      while (label.len() < 16) begin
        label = {label, " "};
      end
      $display("%4d  %6d  %8d %3d  %8s %3s  %s  %s", index, length[index], shift[index], inversion[index],
               measured < 0 ? "-" : $sformatf("%0d", measured), measured < 0 ? "-" : $sformatf("%0d", measured_inversion),
               label, result);
    end

    $display("%0d cycles shifted at %0.1f ns", cycles, PERIOD_NS);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, PORTS);
      $fatal(1, "scan shift: %0d chains failed", failures);
    end
  end

endmodule
