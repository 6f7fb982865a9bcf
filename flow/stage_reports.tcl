# Reports of the stages behind the clock tree

source flow/reports.tcl

# Latency and slew at the register clock pins of each clock, at the slow corner
proc clock_figures {} {
    set figures {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set arrivals {}
        set worst_slew 0.0
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} continue
            lappend arrivals $arrival
            set slew [get_property $pin slew_max_rise]
            if {[string is double -strict $slew] && $slew > $worst_slew} {
                set worst_slew $slew
            }
        }
        if {![llength $arrivals]} continue
        set arrivals [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend figures [format "clock_%s_latency_ps %.1f %.1f %.1f" $name [lindex $arrivals 0] $mean [lindex $arrivals end]]
        lappend figures [format "clock_%s_slew_ps %.1f" $name $worst_slew]
    }
    return $figures
}

proc report_late_stage {stage {extra {}}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set file $::env(BUILD_DIR)/${stage}_report.txt
    set report [open $file w]
    puts $report "# $stage: propagated clocks, setup at SS and hold at FF, 5% OCV, uncertainty 30 ps setup and 8 ps hold"

    # Timing
    puts $report "setup_wns_ps [reported_number {report_worst_slack -max -digits 1}]"
    puts $report "setup_tns_ps [reported_number {report_tns -max -digits 1}]"
    puts $report "hold_wns_ps [reported_number {report_worst_slack -min -digits 1}]"
    puts $report "hold_tns_ps [reported_number {report_tns -min -digits 1}]"
    puts $report "update_loop_wns_ps [group_slack update_loop]"
    foreach line [clock_figures] {
        puts $report $line
    }

    # Cells by kind and threshold voltage
    set counts [dict create cells 0 clock_buffers 0 hold_buffers 0 LVT 0 RVT 0 SLVT 0]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set name [$master getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        dict incr counts cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match clkbuf* [$inst getName]] || [string match *_clock* [$inst getName]]} {
            dict incr counts clock_buffers
        }
        if {[string match hold* [$inst getName]]} {
            dict incr counts hold_buffers
        }
        switch -glob $name {
            *_ASAP7_75t_SL { dict incr counts SLVT }
            *_ASAP7_75t_L { dict incr counts LVT }
            *_ASAP7_75t_R { dict incr counts RVT }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    dict for {key value} $counts {
        puts $report "$key $value"
    }
    puts $report [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
    puts $report [format "cell_area_um2 %.1f" $cell_area]
    puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    foreach line $extra {
        puts $report $line
    }
    close $report
    puts "Report $stage:"
    puts [exec cat $file]

    # Worst paths in full
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
        > $::env(BUILD_DIR)/${stage}_setup_paths.txt
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
        > $::env(BUILD_DIR)/${stage}_hold_paths.txt
    report_clock_skew > $::env(BUILD_DIR)/${stage}_clock_skew.txt
}
