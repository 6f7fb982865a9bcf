--- a/constraints/adccal_shift.sdc
+++ b/constraints/adccal_shift.sdc
@@ -53,3 +53,10 @@
 set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
 set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
 set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
+
+# The port reset pin also reaches the core side's synchroniser of it, the one path from
+# that pin into core_clk. Bound it like the crossings above, counted from the pin's input
+# delay of half a shift period, so that it settles within one core period after that,
+# and drop hold, because the pin has no fixed phase to core_clk.
+set_max_delay 6000 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_clocks core_clk]
+set_false_path -hold -from [get_ports reg_rst_n] -to [get_clocks core_clk]
