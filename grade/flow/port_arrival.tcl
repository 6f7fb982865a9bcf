# Mean late core_clk arrival at the port registers of a clock-tree database, timed as the
# clock-tree stage times it: both corners loaded, clock wires on M5, placement parasitics

source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source grade/flow/port_clock.tcl
set pins [port_clock_pins]
puts [format "Port clock: %s, %d core_clk port registers, mean late arrival %.1f ps" \
    [file tail $::env(STAGE_INPUT)] [llength $pins] [mean_late_arrival $pins]]
