# Memory clock pins held at the latency of their registers

# Clock pins of the registers that drive a memory's inputs and take its read data
proc memory_clock_registers {name} {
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

# Late arrival at the memory's clock pin less its registers' mean, which is the slow corner's
# with both corners loaded
proc memory_clock_offset {name registers} {
    set sum 0.0
    foreach pin $registers {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$sum / [llength $registers]}]
    return [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $mean}]
}

# Nets of a clock tree above its leaves: those that drive clock buffers
proc upper_tree_nets {block root} {
    set found {}
    set nets [list [$block findNet $root]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} continue
                dict set found [$net getName] $net
                lappend next [[$inst findITerm Y] getNet]
            }
        }
        set nets $next
    }
    return [dict values $found]
}

# The pin of a net nearest to a point, in database units
proc nearest_pin {net x y} {
    set best {}
    set best_distance Inf
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} continue
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < $best_distance} {
            set best [list $pin_x $pin_y]
            set best_distance $distance
        }
    }
    return $best
}

# Tap of each memory on the tree, as net and place of the feed buffer along the run
set ::memory_taps {}

# Feed the memory's gate from a tree net. A net whose nearest pin lies within reach of the gate
# drives it directly. A farther one drives a feed buffer, at that pin or halfway along the run
# to the gate, so the tree net gains at most half the run and the run gets a driver of its own.
proc tap_memory_clock {gate feed net reach position} {
    set clock_in [$gate findITerm CLK]
    lassign [$clock_in getAvgXY] found gate_x gate_y
    lassign [nearest_pin $net $gate_x $gate_y] tap_x tap_y
    set feed_in [$feed findITerm A]
    set feed_out [[$feed findITerm Y] getNet]
    $clock_in disconnect
    $feed_in disconnect
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    if {abs($tap_x - $gate_x) + abs($tap_y - $gate_y) <= $reach * $dbu} {
        $clock_in connect $net
        $feed setLocation [expr {int($gate_x)}] [expr {int($gate_y)}]
        set fed 0
    } else {
        $feed_in connect $net
        $clock_in connect $feed_out
        $feed_out setSigType CLOCK
        $feed_out setNonDefaultRule [$net getNonDefaultRule]
        $feed setLocation [expr {int($tap_x + $position * ($gate_x - $tap_x))}] \
            [expr {int($tap_y + $position * ($gate_y - $tap_y))}]
        set fed 1
    }
    estimate_parasitics -placement
    return $fed
}

# Slowest transition on the memory's clock path below the tree net
proc memory_clock_slew {name gate buffer} {
    set slews {}
    foreach pin [list [get_pins $name/clk] [get_pins [$buffer getName]/A] [get_pins [$gate getName]/CLK]] {
        lappend slews [get_property $pin slew_max_rise]
    }
    return [tcl::mathfunc::max {*}$slews]
}

# Feed the memory's gate from the tree net, and drive its clock pin with the hang buffer's size,
# that bring the pin nearest to its registers' mean latency at SS, within the tree's slew limit.
# A choice that moves the port registers' mean arrival by more than the guard is passed over,
# since every stub slows the registers below its net too. The net goes first, then the size. A
# feed buffer that the chosen net does not need is removed. The choice comes back as the net,
# the place along the run and the sizes of the hang and feed buffers.
proc balance_memory_clock {inst gate buffer nets sizes feed_size reach max_slew guard_pins guard} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set name [$inst getName]
    set registers [memory_clock_registers $name]
    if {![llength $registers]} {
        error "no register feeds or reads $name"
    }
    set start [memory_clock_offset $name $registers]
    set guard_mean [mean_late_arrival $guard_pins]
    set label [string map {. _} $name]
    set feed [$block findInst ${label}_clock_feed]
    if {$feed eq "NULL"} {
        set feed [odb::dbInst_create $block [$db findMaster $feed_size] ${label}_clock_feed]
        $feed setPlacementStatus PLACED
        [$feed findITerm Y] connect [odb::dbNet_create $block ${label}_clock_feed_out]
    }
    set best_net {}
    set best_position 0.0
    set best Inf
    set candidates {}
    if {[dict exists $::memory_taps $name]} {
        lappend candidates [dict get $::memory_taps $name]
    }
    foreach net $nets {
        lappend candidates [list $net 0.0] [list $net 0.5]
    }
    foreach candidate $candidates {
        lassign $candidate net position
        if {![info exists tried_direct($net)]} {
            set fed [tap_memory_clock $gate $feed $net $reach $position]
            if {!$fed} {
                set tried_direct($net) 1
            }
            if {[memory_clock_slew $name $gate $buffer] > $max_slew
                    || abs([mean_late_arrival $guard_pins] - $guard_mean) > $guard} {
                continue
            }
            set offset [memory_clock_offset $name $registers]
            if {abs($offset) < abs($best)} {
                set best $offset
                set best_net $net
                set best_position $position
            }
        }
    }
    if {$best_net eq {}} {
        error "no tap on the tree keeps the clock slew of $name within $max_slew ps and the port registers within $guard ps"
    }
    set fed [tap_memory_clock $gate $feed $best_net $reach $best_position]
    dict set ::memory_taps $name [list $best_net $best_position]
    set best_size [[$buffer getMaster] getName]
    foreach size $sizes {
        if {$size eq $best_size} continue
        $buffer swapMaster [$db findMaster $size]
        estimate_parasitics -placement
        if {[memory_clock_slew $name $gate $buffer] > $max_slew} continue
        set offset [memory_clock_offset $name $registers]
        if {abs($offset) < abs($best)} {
            set best $offset
            set best_size $size
        }
    }
    $buffer swapMaster [$db findMaster $best_size]
    set best_feed [[$feed getMaster] getName]
    if {$fed} {
        foreach size $sizes {
            if {$size eq $best_feed} continue
            $feed swapMaster [$db findMaster $size]
            estimate_parasitics -placement
            if {[memory_clock_slew $name $gate $buffer] > $max_slew} continue
            set offset [memory_clock_offset $name $registers]
            if {abs($offset) < abs($best)} {
                set best $offset
                set best_feed $size
            }
        }
        $feed swapMaster [$db findMaster $best_feed]
    }
    if {!$fed} {
        set feed_net [[$feed findITerm Y] getNet]
        odb::dbInst_destroy $feed
        odb::dbNet_destroy $feed_net
    }
    estimate_parasitics -placement
    set best [memory_clock_offset $name $registers]
    puts [format "Memory clock: %s from %s%s by a %s, %+.1f ps from its %d registers' mean late arrival, slew %.1f ps (%+.1f ps from the nearest branch's parent)" \
        $name [$best_net getName] [expr {$fed ? " through a $best_feed at [expr {round($best_position * 100)}]% of the run" : ""}] $best_size $best \
        [llength $registers] [memory_clock_slew $name $gate $buffer] $start]
    return [list [$best_net getName] $best_position $best_size [expr {$fed ? $best_feed : ""}]]
}
