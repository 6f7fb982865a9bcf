# ECO round on the routed layout of the 1.1 GHz grade: the base's round, with the slew and
# capacitance of every net, the test controls' too, repaired first with a margin

source flow/corners.tcl
source flow/stage_reports.tcl

# Each net's pins with the master and place of their cells, to find what a repair touches
proc net_states {block} {
    set states {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set states [$net getName] [lsort $pins]
    }
    return $states
}

# Time the extracted wires
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_late_stage eco_start
set before [net_states $block]
global_route -start_incremental

# Size the memories' clock cells first where a level asks for it
if {[info exists ::env(ECO_MEMORY_TRIM)] && $::env(ECO_MEMORY_TRIM) ne ""} {
    source $::env(ECO_MEMORY_TRIM)
}

# Repair slew and capacitance with a margin, the test controls' nets with their case analysis
# lifted, as the sign-off judges them: a constant scan enable carries no edge, and its tree's
# slew went unseen up to 5% over the limit. The constraints are read again after.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
read_sdc $::env(FLOW_SDC)

# Repair setup and hold in functional mode
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Repair hold in shift mode. The mode change drops the functional constraints, which
# the final stage reads again.
set_mode shift
read_sdc $::env(SHIFT_SDC)
extract_parasitics -ext_model_file $rules -for_timing
puts "ECO shift: hold [reported_number {report_worst_slack -min -digits 1}] ps before repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Destroy the wires of nets whose pins changed or moved, and route them again
set touched 0
dict for {net_name pins} [net_states $block] {
    if {[dict exists $before $net_name] && [dict get $before $net_name] eq $pins} continue
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "ECO: $touched nets touched"
global_route -end_incremental
set drc_report $::env(BUILD_DIR)/eco_drc.rpt
if {$touched} {
    lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
    detailed_route -output_drc $drc_report -verbose 1 \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}
detailed_route -check_only -output_drc $drc_report
set markers [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
puts "ECO: $markers router markers"

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

# Report shift-mode hold on the new wires
extract_parasitics -ext_model_file $rules -for_timing
set hold [reported_number {report_worst_slack -min -digits 1}]
puts "ECO shift: hold $hold ps after repair"
set report [open $::env(BUILD_DIR)/eco_report.txt w]
puts $report "# eco: nets rerouted, router markers, shift-mode hold after the round"
puts $report "touched_nets $touched"
puts $report "router_markers $markers"
puts $report "shift_hold_wns_ps $hold"
close $report
