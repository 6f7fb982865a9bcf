--- a/tb/adccal_tb.sv
+++ b/tb/adccal_tb.sv
@@ -15,6 +15,19 @@
   localparam int PROGRESS_EVERY = 10000;
   localparam int INITIAL_PORT_RESET = 3;
 
+  // Write met by both resets, after the last line of the reg_reset case
+  localparam logic [9:0] STEP_ADDRESS = 10'h002;
+  localparam logic [31:0] STEP_WRITTEN = 32'h1f1f_3f3f;
+  localparam int BOTH_RESETS_DELAY = 2;
+  localparam int BOTH_RESETS_CORE_CYCLES = 4;
+  localparam int BOTH_RESETS_PORT_CYCLES = 8;
+  localparam int BOTH_RESETS_LIMIT = 400;
+
+  // Write cut by a short port reset, after the write met by both resets
+  localparam logic [31:0] STEP_MASK = 32'h1f1f_3f3f;
+  localparam int SHORT_RESET_CYCLES = 2;
+  localparam int SHORT_RESET_LIMIT = 400;
+
   // Edge offsets as fractions of the core period
   localparam real STIMULUS_DELAY = 0.25;
   localparam real REG_CLK_SKEW = 0.3;
@@ -388,6 +401,8 @@
         if (!operations_done())
           fail($sformatf("register operations not done %0d cycles after the stimulus", DRAIN_LIMIT));
       end
+      if (!finished && test_name == "reg_reset") write_met_by_resets();
+      if (!finished && test_name == "reg_reset") write_cut_by_short_reset();
       if (port_resets > 0 && post_reset_accesses == 0)
         fail("no register request was made in the first reg_clk cycle after a port reset");
       if (is_workload && latency_count == 0) fail("latency not measured in the workload");
@@ -399,7 +414,7 @@
   // Watchdog
   initial begin : watchdog
     wait (loaded);
-    repeat (cycle_count + DRAIN_LIMIT + 100) @(posedge core_clk);
+    repeat (cycle_count + DRAIN_LIMIT + BOTH_RESETS_LIMIT + SHORT_RESET_LIMIT + 100) @(posedge core_clk);
     fail("watchdog: run exceeded its cycle limit");
     finish_run();
   end
@@ -600,6 +615,181 @@
     end
   endtask
 
+  // Wait until the register side has stepped at the next reg_clk edge
+  task automatic next_register_step();
+    int current;
+    current = reg_edge;
+    wait (reg_edge != current);
+  endtask
+
+  // A write to STEP that both reset pins meet in one core cycle, after the port has raised its
+  // request and before reg_ack. The request synchroniser still shows the request after the core
+  // reset, so the core side must block it until the port reset has cleared it. Otherwise the
+  // write is performed again and STEP no longer reads its reset value.
+  task automatic write_met_by_resets();
+    int waited;
+    logic [31:0] step_read;
+
+    // Start the write
+    next_register_step();
+    $display("phase both resets: STEP write of %h requested at cycle %0d", STEP_WRITTEN, core_edges);
+    reg_we = 1'b1;
+    reg_addr = STEP_ADDRESS;
+    reg_wdata = STEP_WRITTEN;
+    reg_req = 1'b1;
+
+    // Assert both pins while the port holds the request
+    repeat (BOTH_RESETS_DELAY) next_register_step();
+    if (reg_ack !== 1'b0)
+      fail($sformatf("cycle %0d: reg_ack %b before the resets met the STEP write", core_edges, reg_ack));
+    end_access();
+    reg_rst_n = 1'b0;
+    core_rst_n = 1'b0;
+    port_reset_active = 1'b1;
+    port_reset_assert_edge = reg_edge;
+    port_reset_release_edge = reg_edge + BOTH_RESETS_PORT_CYCLES;
+    port_resets++;
+    $display("phase both resets: core_rst_n and reg_rst_n asserted at cycle %0d, %0d reg_clk cycles after reg_req",
+             core_edges, BOTH_RESETS_DELAY);
+
+    // Release the core side first
+    repeat (BOTH_RESETS_CORE_CYCLES) @(posedge core_clk);
+    #(STIMULUS_DELAY * period_ns);
+    core_rst_n = 1'b1;
+    $display("phase both resets: core_rst_n released at cycle %0d", core_edges);
+
+    // Read STEP from the step that releases the port
+    wait (!port_reset_active);
+    reg_we = 1'b0;
+    reg_addr = STEP_ADDRESS;
+    reg_req = 1'b1;
+    waited = 0;
+    while (reg_ack !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
+      next_register_step();
+      waited++;
+    end
+    if (reg_ack !== 1'b1) begin
+      fail($sformatf("cycle %0d: no reg_ack for the STEP read within %0d reg_clk cycles", core_edges,
+                     HANDSHAKE_LIMIT));
+    end else begin
+      step_read = reg_rdata;
+      reads_compared++;
+      $display("phase both resets: STEP reads %h %0d reg_clk cycles after the port reset ended", step_read,
+               waited);
+      if (step_read !== 32'd0)
+        fail($sformatf("cycle %0d: STEP reads %h, not its reset value 0: the write was performed after the core reset",
+                       core_edges, step_read));
+    end
+
+    // Complete the handshake
+    end_access();
+    waited = 0;
+    while (reg_ack !== 1'b0 && waited < HANDSHAKE_LIMIT) begin
+      next_register_step();
+      waited++;
+    end
+    if (reg_ack !== 1'b0)
+      fail($sformatf("cycle %0d: reg_ack still high %0d reg_clk cycles after the STEP read", core_edges,
+                     HANDSHAKE_LIMIT));
+  endtask
+
+  // Read a register once reg_ack from the previous access has fallen
+  task automatic read_register(input logic [9:0] address, output logic [31:0] value, output bit ok);
+    int waited;
+    ok = 1'b0;
+    value = '0;
+
+    // Wait out a stale reg_ack
+    waited = 0;
+    while (reg_ack !== 1'b0 && waited < HANDSHAKE_LIMIT) begin
+      next_register_step();
+      waited++;
+    end
+    if (reg_ack !== 1'b0) begin
+      fail($sformatf("cycle %0d: reg_ack still high before the read of 0x%03h", core_edges, address));
+      return;
+    end
+
+    // Request the read
+    reg_we = 1'b0;
+    reg_addr = address;
+    reg_req = 1'b1;
+    waited = 0;
+    while (reg_ack !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
+      next_register_step();
+      waited++;
+    end
+    if (reg_ack !== 1'b1) begin
+      fail($sformatf("cycle %0d: no reg_ack for the read of 0x%03h within %0d reg_clk cycles", core_edges,
+                     address, HANDSHAKE_LIMIT));
+    end else begin
+      value = reg_rdata;
+      ok = 1'b1;
+    end
+
+    // Complete the handshake
+    end_access();
+    waited = 0;
+    while (reg_ack !== 1'b0 && waited < HANDSHAKE_LIMIT) begin
+      next_register_step();
+      waited++;
+    end
+    if (reg_ack !== 1'b0) begin
+      fail($sformatf("cycle %0d: reg_ack still high %0d reg_clk cycles after the read of 0x%03h", core_edges,
+                     HANDSHAKE_LIMIT, address));
+      ok = 1'b0;
+    end
+  endtask
+
+  // A STEP write cut by a port reset whose pin is sampled low at two reg_clk edges only. This
+  // reset is shorter than the three cycles of the specification's Resets section, and stands in
+  // for one cycle of synchroniser skew. The port's own reset still drops the request at the third
+  // edge, but the pin's release reaches the core side a reg_clk cycle before the request's fall.
+  // The pin falls with reg_req, before the request reaches the core side, so the write must not
+  // be performed at all.
+  task automatic write_cut_by_short_reset();
+    logic [31:0] step_before;
+    logic [31:0] step_written;
+    logic [31:0] step_after;
+    bit ok;
+
+    // Read STEP before the write
+    read_register(STEP_ADDRESS, step_before, ok);
+    if (!ok) return;
+    step_written = ~step_before & STEP_MASK;
+
+    // Raise the write and assert the pin in one step
+    next_register_step();
+    reg_we = 1'b1;
+    reg_addr = STEP_ADDRESS;
+    reg_wdata = step_written;
+    reg_req = 1'b1;
+    reg_rst_n = 1'b0;
+    port_reset_active = 1'b1;
+    port_reset_assert_edge = reg_edge;
+    port_reset_release_edge = reg_edge + SHORT_RESET_CYCLES;
+    port_resets++;
+    $display("phase short port reset: STEP write of %h requested and reg_rst_n asserted at cycle %0d for %0d reg_clk edges",
+             step_written, core_edges, SHORT_RESET_CYCLES);
+
+    // Drop reg_req in the step that releases the pin
+    wait (!port_reset_active);
+    if (reg_ack !== 1'b0)
+      fail($sformatf("cycle %0d: reg_ack %b before the short port reset ended", core_edges, reg_ack));
+    end_access();
+    $display("phase short port reset: reg_req dropped at cycle %0d", core_edges);
+    next_register_step();
+
+    // Read STEP back once the port is out of reset
+    read_register(STEP_ADDRESS, step_after, ok);
+    if (!ok) return;
+    reads_compared++;
+    $display("phase short port reset: STEP reads %h, %h before the write", step_after, step_before);
+    if (step_after !== step_before)
+      fail($sformatf("cycle %0d: STEP reads %h, not %h: the write cut by the short port reset was performed",
+                     core_edges, step_after, step_before));
+  endtask
+
   initial begin : register_side
     period_ns = read_period();
     reg_rst_n = 1'b0;
