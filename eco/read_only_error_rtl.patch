--- a/rtl/top/eca_apb.sv
+++ b/rtl/top/eca_apb.sv
@@ -37,6 +37,7 @@
   logic        is_core;
   logic        is_local;
   logic        is_coef;
+  logic        is_read_only;
   logic        start;
   logic        waiting;
   logic        sent;
@@ -65,6 +66,7 @@
                  | (addr[9:4] == 6'h02)
                  | (addr[9:3] == 7'h06)
                  | (is_coef & pwrite);
+  assign is_read_only = is_id | (addr[9:4] == 6'h02) | (addr[9:3] == 7'h06);
 
   // local registers
   eca_clock_gate u_arg_gate (
@@ -181,6 +183,8 @@
 
   assign pready = rst_n & psel & penable & (~is_core | complete);
   assign prdata = is_core ? result_rdata : local_rdata;
-  assign pslverr = is_core ? result_error : ~is_local;
+
+  // read-only registers of both domains refuse writes here, which neither domain carries out
+  assign pslverr = (is_core ? result_error : ~is_local) | (pwrite & is_read_only);
 
 endmodule
