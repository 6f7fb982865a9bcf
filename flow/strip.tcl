# Strip regions

set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set core_top [expr {[$core_box yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set site_width 0.054
set row_height 0.27

# Divide the strip west to east by the plan's widths: register port, lanes, banks with
# the corrected snapshot, correlator with the level estimator, register file, sequencer,
# synthesizer and table, and the timing estimator with the raw snapshot at the east end
if {[llength $::env(REGION_WIDTHS)] != 5} {
    error "REGION_WIDTHS needs five widths, not '$::env(REGION_WIDTHS)'"
}
set plan_width [tcl::mathop::+ {*}$::env(REGION_WIDTHS)]
set scale [expr {$core_width / $plan_width}]
set region_edges [list $core_left]
foreach width $::env(REGION_WIDTHS) {
    set edge [expr {[lindex $region_edges end] + $width * $scale}]
    lappend region_edges [expr {round($edge / $site_width) * $site_width}]
}
lset region_edges end $core_right
lassign $region_edges register_x datapath_x bank_x correlator_x timing_x east_x
set lane_width [expr {($bank_x - $datapath_x) / 4.0}]
