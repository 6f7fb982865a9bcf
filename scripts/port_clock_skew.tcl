# Clock arrival at the port registers

source [file dirname [info script]]/timing_setup.tcl

if {!$::clock_tree_built} {
    puts "FAIL: no clock tree on [join $untreed {, }], so insertion delay and skew cannot be measured"
    exit 1
}

# Distance from the mean allowed at the port registers, and the largest insertion delay, in ps.
# core_clk is held to 30 ps, tighter than 5% of its period.
set bounds {core_clk 30 reg_clk 500}
set insertion_limit 400
set input_ports {in_valid in_data[*] reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}
set output_ports {out_valid out_data[*] reg_ack reg_rdata[*]}

# Collect the register clock pins at the ports
set clock_pins {}
foreach endpoint [get_fanout -from [get_ports $input_ports] -endpoints_only] {
    if {[get_property $endpoint is_port]} continue
    set inst [get_property $endpoint instance]
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            dict set clock_pins [get_full_name $pin] $pin
        }
    }
}
foreach startpoint [get_fanin -to [get_ports $output_ports] -startpoints_only] {
    if {[get_property $startpoint is_register_clock]} {
        dict set clock_pins [get_full_name $startpoint] $startpoint
    }
}

# Sort them by clock, leaving the memories out
set failures 0
set arrivals {}
set macros 0
dict for {name pin} $clock_pins {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        incr macros
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        puts "FAIL: $name is clocked by [llength $clocks] clocks"
        incr failures
        continue
    }

    # Take the arrival midway between early and late, as the sign-off does. The late arrival
    # alone carries the late derate, which puts core_clk about 15 ps later at SS.
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        puts "FAIL: $name has no arrival"
        incr failures
        continue
    }
    set arrival [expr {($early + $late) / 2}]
    dict lappend arrivals [get_name [lindex $clocks 0]] [list $arrival $name]
}
puts "Port registers: [dict size $clock_pins] clock pins, $macros of memories left out"

# Judge each clock
set means {}
foreach clock [dict keys $bounds] {
    if {![dict exists $arrivals $clock]} {
        puts "FAIL: no port register on $clock"
        incr failures
        continue
    }
    set entries [lsort -real -index 0 [dict get $arrivals $clock]]
    set times [lmap entry $entries {lindex $entry 0}]
    set count [llength $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    dict set means $clock $mean
    lassign [lindex $entries 0] earliest earliest_name
    lassign [lindex $entries end] latest latest_name
    set deviation [expr {max($latest - $mean, $mean - $earliest)}]
    set bound [dict get $bounds $clock]
    puts [format "%s at %s: %d port registers, insertion delay min %.1f mean %.1f max %.1f ps, skew %.1f ps, %.1f ps from the mean (bound %d ps)" \
        $clock $corner $count $earliest $mean $latest [expr {$latest - $earliest}] $deviation $bound]
    puts "  earliest $earliest_name, latest $latest_name"
    if {$deviation > $bound} {
        puts [format "FAIL: a %s port register lies %.1f ps from the mean, over %d ps" $clock $deviation $bound]
        incr failures
    }
    if {$latest > $insertion_limit} {
        puts [format "FAIL: %s insertion delay %.1f ps is over %d ps" $clock $latest $insertion_limit]
        incr failures
    }
}

# Hold the mean core_clk arrival near a reference, where make gives one for each corner
set references [expr {[info exists ::env(CORE_ARRIVAL_REFERENCE)] ? $::env(CORE_ARRIVAL_REFERENCE) : ""}]
if {$references ne ""} {
    set window [expr {[info exists ::env(CORE_ARRIVAL_WINDOW)] ? $::env(CORE_ARRIVAL_WINDOW) : ""}]
    if {[catch {dict get $references $corner} reference] || ![string is double -strict $reference]
            || ![string is double -strict $window]} {
        puts "FAIL: no core_clk arrival reference at $corner in \"$references\" with window \"$window\""
        incr failures
    } elseif {![dict exists $means core_clk]} {
        puts "FAIL: no core_clk mean arrival to compare with the reference $reference ps"
        incr failures
    } else {
        set mean [dict get $means core_clk]
        set difference [expr {$mean - $reference}]
        set result [format "core_clk mean arrival %.1f ps at %s, reference %.1f ps, difference %+.1f ps (window %s ps)" \
            $mean $corner $reference $difference $window]
        if {abs($difference) > $window} {
            puts "FAIL: $result"
            incr failures
        } else {
            puts "PASS: $result"
        }
    }
}

if {$failures} {
    puts "FAIL: $failures port clock checks failed at $corner"
    exit 1
}
puts "PASS: port register clocks within their bounds at $corner"
