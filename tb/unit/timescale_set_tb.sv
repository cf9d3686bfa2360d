`timescale 1ps / 1ps

module timescale_set_tb;

  timescale_tb #(
    .SETS_IN_SWITCH (1'b1)
  ) bench ();

endmodule
