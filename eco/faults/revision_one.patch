deliberate test bug: ID keeps revision 1
--- a/build/eco/src/rtl/vtx_pkg.sv
+++ b/build/eco/src/rtl/vtx_pkg.sv
@@ -55,6 +55,6 @@
   localparam logic [5:0] CAP_RESET = 6'd32;
 
   // block identifier and revision, LANES in the low byte
-  localparam logic [23:0] BLOCK_ID = 24'h5654_02;
+  localparam logic [23:0] BLOCK_ID = 24'h5654_01;
 
 endpackage
