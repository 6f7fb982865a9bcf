# Detailed routing

source flow/corners.tcl
source flow/stage_reports.tcl

# Route on the guides of the global route
set drc_report $::env(BUILD_DIR)/route_drc.rpt
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $drc_report -verbose 1 \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
detailed_route -check_only -output_drc $drc_report
set markers [regexp -all -line {^\s*violation type} [exec cat $drc_report]]

# Write the layout before extraction, which drops the router's patches
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

# Time the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_late_stage route [list "router_markers $markers"]
