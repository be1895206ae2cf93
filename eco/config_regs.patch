--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -66,7 +66,8 @@
   localparam logic [1:0] INTERLEAVE_FIELD = 2'd2;
   localparam logic [1:0] CODEWORD_FIELD = 2'd3;
 
-  localparam logic [31:0] BLOCK_ID = 32'hD0FEC001;
+  // release 1.3.1 in bits 11:0
+  localparam logic [31:0] BLOCK_ID = 32'hD0FEC131;
 
   typedef enum logic [2:0] {
     IDLE,
