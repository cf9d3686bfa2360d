diff --git a/rtl/top/mica_bb.sv b/rtl/top/mica_bb.sv
index b10091a..6ce04bd 100644
--- a/rtl/top/mica_bb.sv
+++ b/rtl/top/mica_bb.sv
@@ -76,7 +76,7 @@ module mica_bb
   logic [63:0] time_now;
 
   // registers
-  logic [4:0] control;
+  logic [5:0] control;
   logic [15:0] epoch_chunks;
   logic [31:0] carrier_gain;
   logic [15:0] code_gain;
@@ -380,6 +380,7 @@ module mica_bb
     .time_step_value  (time_step_value),
     .clock_step_valid (clock_step_valid),
     .clock_step_value (clock_step),
+    .pps_enable       (control[5]),
     .time_out         (time_out),
     .pps_out          (pps_out),
     .time_now         (time_now)
diff --git a/rtl/top/register_block.sv b/rtl/top/register_block.sv
index d86439c..cf77a6e 100644
--- a/rtl/top/register_block.sv
+++ b/rtl/top/register_block.sv
@@ -14,7 +14,7 @@ module register_block
   output logic [63:0]         response_data,
 
   // settings
-  output logic [4:0]          control,
+  output logic [5:0]          control,
   output logic [15:0]         epoch_chunks,
   output logic [31:0]         carrier_gain,
   output logic [15:0]         code_gain,
@@ -90,7 +90,7 @@ module register_block
   input  logic [63:0]         code_read_data
 );
 
-  localparam logic [63:0] IDENTITY = 64'h4d49434142420100;
+  localparam logic [63:0] IDENTITY = 64'h4d49434142420101;
   localparam logic [15:0] EPOCH_CHUNKS_RESET = 16'h2878;
   localparam logic [39:0] TIME_INC_RESET = 40'h37fa8d65b;
 
@@ -334,7 +334,7 @@ module register_block
         end
       end else begin
         case (offset)
-          REGISTER_CONTROL: control <= data[4:0];
+          REGISTER_CONTROL: control <= data[5:0];
           REGISTER_EPOCH_CHUNKS: epoch_chunks <= data[15:0];
           REGISTER_CARRIER_GAIN: carrier_gain <= data[31:0];
           REGISTER_CODE_GAIN: code_gain <= data[15:0];
diff --git a/rtl/top/timescale.sv b/rtl/top/timescale.sv
index 028d114..e27b5c2 100644
--- a/rtl/top/timescale.sv
+++ b/rtl/top/timescale.sv
@@ -11,6 +11,7 @@ module timescale (
   input  logic [63:0] time_step_value,
   input  logic        clock_step_valid,
   input  logic [31:0] clock_step_value,
+  input  logic        pps_enable,
   output logic [63:0] time_out,
   output logic        pps_out,
   output logic [63:0] time_now
@@ -271,7 +272,7 @@ module timescale (
       pps_out <= 1'b0;
       time_out <= '0;
     end else begin
-      second_crossed <= ~set_upper & carry_middle & (addend_upper == 32'd0);
+      second_crossed <= pps_enable & ~set_upper & carry_middle & (addend_upper == 32'd0);
       if (switching) begin
         time_out <= time_first;
       end else begin
