--- a/rtl/tps.v
+++ b/rtl/tps.v
@@ -1,6 +1,6 @@
 module tps #(
     parameter LANES = 4,
-    parameter [3:0]  IDCODE_VERSION = 4'd1,
+    parameter [3:0]  IDCODE_VERSION = 4'd2,
     parameter [15:0] IDCODE_PART = 16'hA5C5,
     parameter [10:0] IDCODE_MANUFACTURER = 11'h000
 ) (
--- a/tb/tps_tb.sv
+++ b/tb/tps_tb.sv
@@ -4,7 +4,7 @@
 
   localparam int MAX_TASKS = 4096;
   localparam int CREDITS = 8;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1A5C5001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2A5C5001;
   localparam logic [11:0] TEST_MODE_RESET = 12'hFFE;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_TEST_MODE = 4'b0010;
--- a/tests/netlist/bist_tb.sv
+++ b/tests/netlist/bist_tb.sv
@@ -5,7 +5,7 @@
   `include "tps_dut.svh"
   `include "tap.svh"
 
-  localparam logic [31:0] IDCODE = 32'h1A5C5001;
+  localparam logic [31:0] IDCODE = 32'h2A5C5001;
   localparam logic [11:0] TEST_MODE_RESET = 12'hFFE;
   localparam logic [11:0] TEST_MODE_START = 12'hFFF;
   localparam int MACROS = 11;
