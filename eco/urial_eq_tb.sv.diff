--- a/tb/urial_eq_tb.sv
+++ b/tb/urial_eq_tb.sv
@@ -30,7 +30,7 @@
   localparam logic [11:0] REG_COEF_RLO  = 12'h050;
   localparam logic [11:0] REG_COEF_RHI  = 12'h054;
 
-  localparam logic [31:0] ID_VALUE      = 32'h4551_0300;
+  localparam logic [31:0] ID_VALUE      = 32'h4551_0302;
 
   localparam int SOURCE_ROUND_ROBIN = 0;
   localparam int SOURCE_WHOLE       = 1;
