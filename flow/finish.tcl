# Fill and final files

source flow/corners.tcl
source flow/stage_reports.tcl

# Fill the gaps in every row, around the taps
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Check the wiring and the supplies
set drc_report $::env(BUILD_DIR)/final_drc.rpt
detailed_route -check_only -output_drc $drc_report
set markers [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
check_power_grid -net VDD
check_power_grid -net VSS

# Write the layout before extraction, which drops the router's patches
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(STAGE_OUTPUT).v

# Time the extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_late_stage final [list "router_markers $markers"]
