--- a/rtl/pifo_csr.sv
+++ b/rtl/pifo_csr.sv
@@ -55,7 +55,7 @@
   input  logic [4:0]             rank_stage_held
 );
 
-  localparam logic [31:0] ID_VALUE   = 32'h5046_0102;
+  localparam logic [31:0] ID_VALUE   = 32'h5046_0103;
   localparam int          DATA_BITS  = 28;   // the highest register field ends at bit 27
   localparam int          INDEX_BITS = 9;    // flow number field of the flow registers
 
--- a/tb/tb_pifo.sv
+++ b/tb/tb_pifo.sv
@@ -14,7 +14,7 @@
   localparam logic [15:0] REG_REQ_OVERFLOW = 16'h0020;
   localparam logic [15:0] REG_TIME         = 16'h0024;
   localparam logic [15:0] REG_QUEUED       = 16'h0028;
-  localparam logic [31:0] ID_VALUE         = 32'h5046_0102;
+  localparam logic [31:0] ID_VALUE         = 32'h5046_0103;
 
   // BENCH LIMITS
   localparam int  CORE_RESET_CYCLES = 8;
