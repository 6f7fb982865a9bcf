--- a/rtl/adccal.v
+++ b/rtl/adccal.v
@@ -186,6 +186,7 @@
     .reg_rst_n      (port_reset_n),
     .core_clk       (core_clk),
     .core_rst_n     (core_reset_n),
+    .reset_pin_n    (reg_rst_n),
     .reg_req        (reg_req),
     .reg_we         (reg_we),
     .reg_addr       (reg_addr),
--- a/rtl/adccal_reg_port.v
+++ b/rtl/adccal_reg_port.v
@@ -5,6 +5,7 @@
   input  wire        reg_rst_n,
   input  wire        core_clk,
   input  wire        core_rst_n,
+  input  wire        reset_pin_n,
   input  wire        reg_req,
   input  wire        reg_we,
   input  wire [9:0]  reg_addr,
@@ -29,6 +30,7 @@
   reg        request;
   reg        port_acknowledge;
   reg  [1:0] settle;
+  reg        access_blocked;
 
   reg        edge_toggle;
   reg        edge_last;
@@ -37,6 +39,7 @@
   wire       acknowledge_synced;
   wire       ready;
   wire       request_seen;
+  wire       port_reset_seen_n;
   wire       edge_seen;
   wire       reg_edge;
   wire [2:0] capture_window_next;
@@ -51,6 +54,24 @@
     .data_out (request_seen)
   );
 
+  // Pass the port's reset pin into the core domain beside the request. It has no reset of its
+  // own, so that it shows the pin through a core reset too.
+  adccal_sync #(
+    .WIDTH (1)
+  ) u_port_reset_sync (
+    .clk      (core_clk),
+    .rst_n    (1'b1),
+    .data_in  (reset_pin_n),
+    .data_out (port_reset_seen_n)
+  );
+
+  // Block the request from a port reset until the synchronised request has been seen low. The
+  // request synchroniser can still show a request that the port reset has already cut, and
+  // the held command is cleared one reg_clk edge after the request falls.
+  always @(posedge core_clk) begin
+    access_blocked <= ~port_reset_seen_n | (access_blocked & request_seen);
+  end
+
   // Mark each reg_clk edge for the core side
   always @(posedge reg_clk) begin
     edge_toggle <= reg_rst_n & ~edge_toggle;
@@ -82,7 +103,7 @@
     capture_window <= (~core_rst_n & acknowledge) ? 3'b111 : capture_window_next;
   end
 
-  assign request_synced = request_seen & ~|capture_window_next;
+  assign request_synced = request_seen & ~access_blocked & ~|capture_window_next;
 
   // Pass the acknowledge back
   adccal_sync #(
