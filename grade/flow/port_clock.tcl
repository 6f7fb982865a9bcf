# Mean core_clk arrival at the port registers, and the tree's leaves that move it

proc port_clock_pins {} {
    set block [ord::get_db_block]
    set input_ports {in_valid in_data[*] reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}
    set output_ports {out_valid out_data[*] reg_ack reg_rdata[*]}
    set registers {}
    foreach endpoint [get_fanout -from [get_ports $input_ports] -endpoints_only] {
        if {[get_property $endpoint is_port]} continue
        dict set registers [get_full_name [get_property $endpoint instance]] 1
    }
    foreach startpoint [get_fanin -to [get_ports $output_ports] -startpoints_only] {
        if {[get_property $startpoint is_register_clock]} {
            dict set registers [get_full_name [get_property $startpoint instance]] 1
        }
    }
    set pins {}
    foreach name [lsort [dict keys $registers]] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set pin [get_pins $name/CLK]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "core_clk"} continue
        lappend pins $clock
    }
    return $pins
}

# Late arrival, which is the slow corner's with both corners loaded
proc late_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean_late_arrival {pins} {
    set sum 0.0
    foreach iterm $pins {
        set sum [expr {$sum + [late_arrival $iterm]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# The clock buffer that drives a pin, and the one above it
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return NULL }
    return $inst
}

# Move the port registers' mean late arrival into the window of the target with the tree's own
# buffers. Too late: a leaf of theirs goes one size up along the list, the leaf whose port
# registers come latest first. Too early: a buffer of the list's smallest size goes in ahead of
# the leaf whose port registers come earliest, which delays that leaf's registers alone. A step
# is kept only if it brings the mean nearer.
proc hold_port_arrival {target window sizes} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set pins [port_clock_pins]
    set mean [mean_late_arrival $pins]
    puts [format "Port clock: %d core_clk port registers, mean late arrival %.1f ps, target %.1f +/- %.1f ps" \
        [llength $pins] $mean $target $window]
    set moves 0
    set tried {}
    while {abs($mean - $target) > $window && $moves < 100} {
        set later [expr {$mean < $target}]
        set groups {}
        foreach iterm $pins {
            set inst [driver_of $iterm]
            if {$inst eq "NULL"} continue
            dict lappend groups [$inst getName] [late_arrival $iterm]
        }
        set ranked {}
        dict for {name arrivals} $groups {
            if {[dict exists $tried $name]} continue
            set inst [$block findInst $name]
            set index [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$index < 0 || (!$later && $index == [llength $sizes] - 1)} continue
            set local [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            lappend ranked [list $local $inst $index]
        }
        if {![llength $ranked]} {
            puts "Port clock: no leaf left to change"
            break
        }
        set ranked [lsort -real -index 0 $ranked]
        lassign [expr {$later ? [lindex $ranked 0] : [lindex $ranked end]}] local inst index
        set name [$inst getName]
        dict set tried $name 1
        if {$later} {
            lassign [[$inst findITerm A] getAvgXY] found x y
            set delay ${name}_delay
            insert_buffer -buffer_cell [lindex $sizes 0] -load_pins [get_pins $name/A] \
                -location [list [expr {$x / double([[ord::get_db_tech] getDbUnitsPerMicron])}] \
                    [expr {$y / double([[ord::get_db_tech] getDbUnitsPerMicron])}]] \
                -buffer_name $delay -net_name ${delay}_out
            estimate_parasitics -placement
            set change "$delay ahead of it"
        } else {
            set old [[$inst getMaster] getName]
            $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
            set change "$old to [lindex $sizes [expr {$index + 1}]]"
        }
        set new_mean [mean_late_arrival $pins]
        if {abs($new_mean - $target) >= abs($mean - $target)} {
            if {$later} {
                remove_buffers $delay
                estimate_parasitics -placement
            } else {
                $inst swapMaster [$db findMaster $old]
            }
            puts [format "Port clock: %s, %s, would give %.1f ps; taken back" $name $change $new_mean]
            continue
        }
        puts [format "Port clock: %s, %s, mean late arrival %.1f ps" $name $change $new_mean]
        set mean $new_mean
        incr moves
    }
    puts [format "Port clock: %d leaves changed, mean late arrival %.1f ps against %.1f ps" $moves $mean $target]
}
