--- a/constraints/adccal_shift.sdc
+++ b/constraints/adccal_shift.sdc
@@ -53,3 +53,8 @@
 set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
 set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
 set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
+
+# The core side's synchroniser of the port reset pin takes its D input from the pin, which
+# the port's inputs time against reg_clk with half a shift period. A shift loads the flop
+# from its scan input, so the pin's path carries nothing in this mode, and it is cut.
+set_false_path -from [get_ports reg_rst_n] -to [get_clocks core_clk]
