--- a/model/rip_model_pkg.sv
+++ b/model/rip_model_pkg.sv
@@ -6,7 +6,7 @@
   localparam int EDGE_MAX = (1 << 21) - 1;        // largest x_left or x_right, 8191.996 pixels
 
   // REGISTER VALUES
-  localparam logic [7:0] ID_VERSION = 8'd2;
+  localparam logic [7:0] ID_VERSION = 8'd3;
   localparam int CTRL_BITS = 3;                   // POWER, ENABLE, NEGATIVE
   localparam int CTRL_NEGATIVE_BIT = 2;
 
