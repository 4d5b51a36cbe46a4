diff --git a/model/eca_ref_pkg.sv b/model/eca_ref_pkg.sv
index a27dd05..883c869 100644
--- a/model/eca_ref_pkg.sv
+++ b/model/eca_ref_pkg.sv
@@ -431,11 +431,17 @@ package eca_ref_pkg;
              (a >= ADDR_STRIPE_STATE && a < ADDR_STRIPE_CFG + 32) || a >= ADDR_COEF && a < 12'h800;
     endfunction
 
-    // register writes other than CMD and COEF; returns 1 when the address is not mapped
+    function bit is_read_only(logic [11:0] address);
+      logic [11:0] a;
+      a = {address[11:2], 2'b00};
+      return a == ADDR_ID || (a >= ADDR_STRIPE_STATE && a < ADDR_STRIPE_CFG + 32);
+    endfunction
+
+    // register writes other than CMD and COEF; returns the expected pslverr
     function bit write(logic [11:0] address, logic [31:0] value);
       logic [11:0] a;
       a = {address[11:2], 2'b00};
-      if (a == ADDR_ID || (a >= ADDR_STRIPE_STATE && a < ADDR_STRIPE_CFG + 32)) return 0;
+      if (is_read_only(a)) return 1;
       if (a == ADDR_ARG) arg = value;
       else if (a >= ADDR_MATRIX && a < ADDR_MATRIX + 16) matrix[(a - ADDR_MATRIX) / 4] = value;
       else if (a == ADDR_IRQ_STATUS) begin
diff --git a/tb/eca_tb.sv b/tb/eca_tb.sv
index a3c54f5..90677f9 100644
--- a/tb/eca_tb.sv
+++ b/tb/eca_tb.sv
@@ -155,6 +155,7 @@ module eca_tb;
   bit ticket_open [256];
   beat_t port_queue [4][$];
   int current_drain = -1;
+  int apb_wait_states = 0;
 
   longint accepted_beats = 0;
   longint accepted_per_port [4];
@@ -334,6 +335,7 @@ module eca_tb;
         break;
       end
     end while (apb_pready !== 1'b1 && waited < APB_WAIT_CYCLES);
+    apb_wait_states = waited - 1;
     if (!aborted && apb_pready !== 1'b1) begin
       fail($sformatf("APB %s of 0x%03h never completed", write ? "write" : "read", address));
       finish_run();
@@ -353,12 +355,12 @@ module eca_tb;
     logic [31:0] rdata;
     bit error;
     bit aborted;
-    bit unmapped;
+    bit want_error;
     apb_access(1'b1, address, value, rdata, error, aborted);
     if (aborted) return;
-    unmapped = model.write(address, value);
-    if (error !== unmapped)
-      fail($sformatf("write 0x%08h to 0x%03h: pslverr %0d, expected %0d", value, address, error, unmapped));
+    want_error = model.write(address, value);
+    if (error !== want_error)
+      fail($sformatf("write 0x%08h to 0x%03h: pslverr %0d, expected %0d", value, address, error, want_error));
   endtask
 
   task automatic reg_read(input logic [11:0] address, output logic [31:0] value, output bit error);
@@ -388,6 +390,52 @@ module eca_tb;
     reg_check(ADDR_STRIPE_CFG + 12'(4 * s));
   endtask
 
+  // writes the inverse of what the register should read, so that a write that takes effect shows
+  task automatic write_read_only(input logic [11:0] address);
+    /* verilator no_inline_task */
+    logic [31:0] want;
+    logic [31:0] mask;
+    bit want_error;
+    model.expect_read(address, want, mask, want_error);
+    reg_write(address, ~want);
+    if (address == ADDR_ID && apb_wait_states != 0)
+      fail($sformatf("write to ID took %0d wait states", apb_wait_states));
+    if (address != ADDR_ID && apb_wait_states == 0)
+      fail($sformatf("write to 0x%03h completed without wait states", address));
+  endtask
+
+  // the three read-only registers of slot n % 8 in turn
+  function automatic logic [11:0] read_only_address(int n);
+    /* verilator no_inline_task */
+    case (n % 3)
+      0: return ADDR_STRIPE_STATE + 12'(8 * (n % 8));
+      1: return ADDR_STRIPE_SEEN + 12'(8 * (n % 8));
+      default: return ADDR_STRIPE_CFG + 12'(4 * (n % 8));
+    endcase
+  endfunction
+
+  task automatic write_all_read_only();
+    /* verilator no_inline_task */
+    write_read_only(ADDR_ID);
+    for (int s = 0; s < 8; s++) begin
+      write_read_only(ADDR_STRIPE_STATE + 12'(8 * s));
+      write_read_only(ADDR_STRIPE_SEEN + 12'(8 * s));
+      write_read_only(ADDR_STRIPE_CFG + 12'(4 * s));
+    end
+  endtask
+
+  // registers that a misdecoded write could reach, the core's only out of reset
+  task automatic check_registers_kept(input bit core_side);
+    /* verilator no_inline_task */
+    reg_check(ADDR_ID);
+    reg_check(ADDR_ARG);
+    for (int i = 0; i < 4; i++) reg_check(ADDR_MATRIX + 12'(4 * i));
+    if (!core_side) return;
+    reg_check(ADDR_IRQ_STATUS);
+    reg_check(ADDR_IRQ_ENABLE);
+    for (int s = 0; s < 8; s++) check_slot_registers(s);
+  endtask
+
   task automatic set_arg(input int frag_mask, input int row_mask, input int expected);
     /* verilator no_inline_task */
     reg_write(ADDR_ARG, {12'(expected), 4'(row_mask), 16'(frag_mask)});
@@ -1840,6 +1888,10 @@ module eca_tb;
     settle();
     check_slot_registers(0);
 
+    // writes to read-only registers, with slot 0 open and the others free
+    write_all_read_only();
+    check_registers_kept(1'b1);
+
     // a second correction while the first runs is refused; the first may have ended by then
     open_slot(1, 16'h000F, 4'hF, 600);
     open_slot(2, 16'h000F, 4'hF, 600);
@@ -1954,7 +2006,7 @@ module eca_tb;
     end
     reg_check(ADDR_ARG);
 
-    // read-only registers ignore writes, and CMD reads as zero
+    // read-only registers refuse writes, and CMD reads as zero
     reg_write(ADDR_ID, 32'hFFFF_FFFF);
     reg_check(ADDR_ID);
     reg_write(ADDR_STRIPE_STATE + 12'd16, 32'hFFFF_FFFF);
@@ -2055,9 +2107,18 @@ module eca_tb;
     apb_access(1'b0, ADDR_ID, '0, value, error, aborted);
     if (error || value != ID_VALUE) fail("ID read in core reset failed");
     reg_check(ADDR_ARG);
+    write_all_read_only();
+    check_registers_kept(1'b0);
     #30;
     core_reset_release();
     ready_percent = 100;
+
+    // read-only writes come first after the reset ends
+    write_read_only(ADDR_STRIPE_STATE + 12'd8);
+    write_read_only(ADDR_STRIPE_CFG + 12'd28);
+    write_read_only(ADDR_ID);
+    reg_check(ADDR_ID);
+    reg_check(ADDR_ARG);
     for (int i = 0; i < 4; i++) reg_check(ADDR_MATRIX + 12'(4 * i));
     check_all_free();
     check_works(2);
@@ -2094,6 +2155,49 @@ module eca_tb;
       join
       reg_check(ADDR_IRQ_ENABLE);
     end
+
+    // a write to a read-only register is refused wherever the core reset falls in it
+    for (int d = 0; d < 64; d += 4) begin
+      logic [11:0] address;
+      address = read_only_address(d / 4);
+      fork
+        begin
+          apb_access(1'b1, address, 32'hFFFF_FFFF, value, error, aborted);
+          if (error !== 1'b1) fail($sformatf("write to 0x%03h with the core reset falling %0d ns into it: pslverr %0d",
+                                             address, d, error));
+        end
+        begin
+          @(posedge pclk);
+          #(1.0 * d + 0.29);
+          core_reset_assert();
+          #40;
+          core_reset_release();
+        end
+      join
+      check_slot_registers(d / 4 % 8);
+    end
+
+    // and wherever the core reset ends shortly before or in it, with that write the first access after it
+    for (int d = 0; d < 64; d += 4) begin
+      logic [11:0] address;
+      address = read_only_address(d / 4 + 1);
+      core_reset_assert();
+      #40;
+      fork
+        begin
+          repeat (4) @(posedge pclk);
+          apb_access(1'b1, address, 32'hFFFF_FFFF, value, error, aborted);
+          if (error !== 1'b1) fail($sformatf("write to 0x%03h with the core reset rising %0d ns from its start: pslverr %0d",
+                                             address, d - 41, error));
+        end
+        begin
+          @(posedge pclk);
+          #(1.0 * d + 0.29);
+          core_reset_release();
+        end
+      join
+      check_slot_registers((d / 4 + 1) % 8);
+    end
     check_works(6);
   endtask
 
