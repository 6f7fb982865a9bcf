deliberate test bug: the block on register requests ends when the synchronised port reset pin
is released, without waiting for the synchronised request to fall

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -53,7 +53,7 @@
 +  // request synchroniser can still show a request that the port reset has already cut, and
 +  // the held command is cleared one reg_clk edge after the request falls.
 +  always @(posedge core_clk) begin
-+    access_blocked <= ~port_reset_seen_n | (access_blocked & request_seen);
++    access_blocked <= ~port_reset_seen_n;
 +  end
 +
    // Mark each reg_clk edge for the core side
