# Clock latency at the memories against their registers'

source [file dirname [info script]]/timing_setup.tcl

if {!$::clock_tree_built} {
    puts "FAIL: no clock tree on [join $untreed {, }], so the memories' clock latency cannot be measured"
    exit 1
}

# Distance allowed between a memory's clock pin and the mean of its registers, and the clock
# pin's slew limit of the sign-off, in ps
set bound 10.0
set slew_limit 60.0

# Midway between early and late arrival, as the port-register check takes it
proc clock_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Collect the clock pins of the registers that drive a memory's inputs and take its read data
proc memory_registers {name} {
    set registers {}
    set inputs [get_pins -quiet [list $name/addr_in* $name/we_in $name/wd_in* $name/ce_in]]
    foreach startpoint [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $startpoint is_register_clock]} {
            dict set registers [get_full_name $startpoint] $startpoint
        }
    }
    foreach endpoint [get_fanout -from [get_pins -quiet $name/rd_out*] -endpoints_only] {
        if {[get_property $endpoint is_port]} continue
        foreach pin [get_pins -of_objects [get_property $endpoint instance]] {
            if {[get_property $pin is_register_clock]} {
                dict set registers [get_full_name $pin] $pin
            }
        }
    }
    return [dict values $registers]
}

set failures 0
set memories 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr memories
    set name [$inst getName]
    set clock_pin [get_pins $name/clk]
    set latency [clock_arrival $clock_pin]
    if {$latency eq ""} {
        puts "FAIL: $name/clk has no clock arrival"
        incr failures
        continue
    }

    # Mean over the memory's registers
    set times {}
    foreach pin [memory_registers $name] {
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            puts "FAIL: [get_full_name $pin] has no clock arrival"
            incr failures
            continue
        }
        lappend times $arrival
    }
    if {![llength $times]} {
        puts "FAIL: no register feeds or reads $name"
        incr failures
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set difference [expr {$latency - $mean}]
    set slew [get_property $clock_pin slew_max_rise]
    set result [format "%s at %s: clock latency %.1f ps, %d registers' mean %.1f ps (%.1f to %.1f), difference %+.1f ps (bound %.0f ps), clock slew %.1f ps" \
        $name $corner $latency [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        $difference $bound $slew]
    if {abs($difference) > $bound || $slew > $slew_limit} {
        puts "FAIL: $result, slew limit $slew_limit ps"
        incr failures
    } else {
        puts $result
    }
}

if {!$memories} {
    puts "FAIL: no memory in the layout"
    exit 1
}
if {$failures} {
    puts "FAIL: $failures memory clock checks failed at $corner"
    exit 1
}
puts "PASS: $memories memories' clock latency within $bound ps of their registers' and slew within $slew_limit ps at $corner"
