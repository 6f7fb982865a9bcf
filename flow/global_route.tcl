# Global routing and repair

source flow/corners.tcl
source flow/strip.tcl
source flow/stage_reports.tcl

# Route on the gcell grid
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $::env(BUILD_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the global routes, then route the touched nets again. The router writes the
# congestion report only where edges stay over capacity, so an empty one is laid first.
close [open $::env(BUILD_DIR)/congestion_repair.rpt w]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/congestion_repair.rpt

# Report in functional mode with the gcell edges that stay over the derated capacity,
# and stop ahead of detailed routing if setup is far off
estimate_parasitics -global_routing
set congested [regexp -all -line {^violation type} [exec cat $::env(BUILD_DIR)/congestion_repair.rpt]]
report_late_stage global_route [list "congested_gcell_edges $congested"]
set setup_slack [reported_number {report_worst_slack -max -digits 1}]
if {$setup_slack < -$::env(ROUTE_SETUP_LIMIT)} {
    error "setup misses by [expr {-$setup_slack}] ps at global route, more than $::env(ROUTE_SETUP_LIMIT) ps"
}

# Repair hold in shift mode, last because the mode change drops the functional constraints
set_mode shift
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/congestion_shift.rpt

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_guides $::env(STAGE_OUTPUT).guide
