# Stage reports

proc region_density {block dbu left bottom right top} {
    set cells 0.0
    set blocked 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set area [expr {double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
        if {[[$inst getMaster] isBlock]} {
            set overlap_x [expr {min($right, [$box xMax] / double($dbu)) - max($left, [$box xMin] / double($dbu))}]
            set overlap_y [expr {min($top, [$box yMax] / double($dbu)) - max($bottom, [$box yMin] / double($dbu))}]
            if {$overlap_x > 0 && $overlap_y > 0} {
                set blocked [expr {$blocked + $overlap_x * $overlap_y}]
            }
        } elseif {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            set cells [expr {$cells + $area}]
        }
    }
    set free [expr {($right - $left) * ($top - $bottom) - $blocked}]
    return [list $cells $free]
}

proc reported_number {command} {
    with_output_to_variable text $command
    if {![regexp {(-?[0-9]+(\.[0-9]+)?)\s*$} [string trim $text] -> number]} {
        error "no figure in the output of '$command': $text"
    }
    return $number
}

# The worst setup slack of one path group, from the slack column of its worst endpoint
proc group_slack {group} {
    with_output_to_variable text {report_checks -path_group $group -path_delay max -format end -group_path_count 1 -digits 1}
    if {[string match "*unknown path group*" $text]} {
        return "no_group"
    }
    foreach line [split $text "\n"] {
        if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            return $slack
        }
    }
    error "no slack for path group $group: $text"
}

proc report_stage {stage} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set file $::env(BUILD_DIR)/${stage}_report.txt
    set report [open $file w]
    puts $report "# $stage: slow corner, ideal clocks, 5% OCV, setup uncertainty 30 ps, hold 8 ps"

    # Timing
    puts $report "setup_wns_ps [reported_number {report_worst_slack -max -digits 1}]"
    puts $report "setup_tns_ps [reported_number {report_tns -max -digits 1}]"
    puts $report "hold_wns_ps [reported_number {report_worst_slack -min -digits 1}]"
    puts $report "update_loop_wns_ps [group_slack update_loop]"

    # Area and utilization
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    puts $report "cells $cells"
    puts $report [format "cell_area_um2 %.1f" $cell_area]
    puts $report [format "macro_area_um2 %.1f" $macro_area]
    puts $report [format "core_area_um2 %.1f" $core_area]
    puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

    # Density of each region, cells over the area that macros leave
    set bottom $::core_bottom
    set top $::core_top
    set edges $::region_edges
    set names {register lane0 lane1 lane2 lane3 bank_column correlator timing}
    set lane_width $::lane_width
    set bounds [lrange $edges 0 1]
    for {set lane 1} {$lane <= 4} {incr lane} {
        lappend bounds [expr {[lindex $edges 1] + $lane * $lane_width}]
    }
    lappend bounds {*}[lrange $edges 3 end]
    for {set index 0} {$index < [llength $names]} {incr index} {
        lassign [region_density $block $dbu [lindex $bounds $index] $bottom [lindex $bounds $index+1] $top] cells free
        puts $report [format "density_%s_pct %.1f" [lindex $names $index] [expr {100.0 * $cells / $free}]]
    }
    close $report
    puts "Report $stage:"
    puts [exec cat $file]

    # Worst paths in full
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $::env(BUILD_DIR)/${stage}_setup_paths.txt
    report_checks -path_delay min -group_path_count 3 > $::env(BUILD_DIR)/${stage}_hold_paths.txt
}
