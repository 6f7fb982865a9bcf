deliberate test bug: the register file takes the synchronised request alone, without the block
from a port reset

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -57,7 +57,7 @@
 +    access_blocked <= ~port_reset_seen_n | (access_blocked & request_seen);
 +  end
 +
-+  assign request_synced = request_seen & ~access_blocked;
++  assign request_synced = request_seen;
 +
    // Pass the acknowledge back
    adccal_sync #(
