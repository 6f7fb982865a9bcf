deliberate test bug: the register file takes the synchronised request alone, without the block
from a port reset

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -64,7 +64,7 @@
    end
  
 -  assign request_synced = request_seen & ~|capture_window_next;
-+  assign request_synced = request_seen & ~access_blocked & ~|capture_window_next;
++  assign request_synced = request_seen & ~|capture_window_next;
  
    // Pass the acknowledge back
    adccal_sync #(
