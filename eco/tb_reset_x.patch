--- a/tb/adccal_reset_x_tb.sv
+++ b/tb/adccal_reset_x_tb.sv
@@ -130,12 +130,15 @@
     bit [31:0] info;
     string order;
 
-    // Hold the core reset past the port's, or release it before the port reset has acted
+    // Hold the core reset past the port's, release it before the port reset has acted, or release both
+    // together
     if (!$value$plusargs("order=%s", order)) order = "port_first";
     if (order == "port_first") begin
       core_reset_cycles = 60;
     end else if (order == "core_first") begin
       core_reset_cycles = 20;
+    end else if (order == "both") begin
+      core_reset_cycles = 38;
     end else begin
       $fatal(1, "RESET X FAIL: unknown +order=%s", order);
     end
@@ -147,12 +150,20 @@
       begin
         wait (reg_edges == REG_RESET_CYCLES);
         #(REG_HALF / 2);
+        // Release both pins together a quarter core period later, because the port's own
+        // release time is a core_clk rising edge
+        if (order == "both") begin
+          #(CORE_HALF / 2);
+          core_rst_n = 1'b1;
+        end
         reg_rst_n = 1'b1;
       end
       begin
-        wait (core_edges == core_reset_cycles);
-        #(CORE_HALF / 2);
-        core_rst_n = 1'b1;
+        if (order != "both") begin
+          wait (core_edges == core_reset_cycles);
+          #(CORE_HALF / 2);
+          core_rst_n = 1'b1;
+        end
       end
     join
     $display("Released the port reset after %0d port edges and the core reset after %0d core edges",
