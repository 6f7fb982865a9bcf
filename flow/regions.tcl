# Lane guides

# Registers of lane k by name, with the logic that feeds only them
proc lane_members {block patterns lane} {
    set members {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match [string map [list % $lane] $pattern] $name]} {
                dict set members [$inst getName] $inst
                break
            }
        }
    }
    return $members
}

proc fan_in_cone {registers} {
    set cone {}
    set queue [dict values $registers]
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [llength [$net getBTerms]]} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set source [$driver getInst]
                    set master [$source getMaster]
                    if {[$master isSequential] || [$master isBlock] || [dict exists $cone [$source getName]]} continue
                    dict set cone [$source getName] $source
                    lappend next $source
                }
            }
        }
        set queue $next
    }
    return $cone
}

# The placer keeps every other cell out of a region, whatever its type, so the guides
# are off unless LANE_GUIDES is set.
set lane_patterns $::env(LANE_PATTERNS)
if {$::env(LANE_GUIDES) && [llength $lane_patterns]} {
    set claims {}
    set groups {}
    for {set lane 0} {$lane < 4} {incr lane} {
        set registers [lane_members $block $lane_patterns $lane]
        set cone [fan_in_cone $registers]
        dict for {name inst} $cone {
            dict lappend claims $name $lane
        }
        dict set groups $lane [dict merge $registers $cone]
    }

    # Keep each lane over its own quarter; logic that feeds several lanes stays free
    for {set lane 0} {$lane < 4} {incr lane} {
        set left [expr {$datapath_x + $lane * $lane_width}]
        set right [expr {$left + $lane_width}]
        set region [odb::dbRegion_create $block lane$lane]
        $region setRegionType $::env(LANE_REGION_TYPE)
        odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($core_top * $dbu)}]
        set group [odb::dbGroup_create $region lane$lane]
        set members 0
        dict for {name inst} [dict get $groups $lane] {
            if {[dict exists $claims $name] && [llength [dict get $claims $name]] > 1} continue
            $group addInst $inst
            incr members
        }
        puts [format "Region lane%d: %.2f to %.2f um, %d instances" $lane $left $right $members]
    }
}

# Register-port fence
#
# The port's registers sit between the west pins and the register file's read data,
# which lies 200 um east, next to the estimator state that its read mux gathers. The
# one-period bound on that crossing outweighs the 5 ns budgets at the pins, so the
# placer pulls the port east unless it is fenced into the register region. The fence
# holds the registers of the port's clock with the logic that feeds them. The request's
# synchroniser into core_clk stays free, beside the register file that it strobes.
set port_clock $::env(PORT_REGION_CLOCK)
if {$port_clock ne ""} {
    set port_members {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        foreach bterm [[$clock_pin getNet] getBTerms] {
            if {[$bterm getName] eq $port_clock} {
                dict set port_members [$inst getName] $inst
            }
        }
    }
    set port_members [dict merge $port_members [fan_in_cone $port_members]]

    # Size the fence from the members' area, against the west edge and the full height
    set port_area 0.0
    dict for {name inst} $port_members {
        set master [$inst getMaster]
        set port_area [expr {$port_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    set port_height [expr {$core_top - $core_bottom}]
    set port_width [expr {$port_area / ($port_height * $::env(PORT_REGION_UTILIZATION) / 100.0)}]
    set port_right [expr {$core_left + ceil($port_width / $site_width) * $site_width}]
    if {$port_right > $datapath_x} {
        error "register-port fence of [format %.2f $port_width] um does not fit the register region"
    }

    set region [odb::dbRegion_create $block register_port]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
        [expr {round($port_right * $dbu)}] [expr {round($core_top * $dbu)}]
    set group [odb::dbGroup_create $region register_port]
    dict for {name inst} $port_members {
        $group addInst $inst
    }
    puts [format "Region register_port: %.2f to %.2f um, %d instances, %.1f um2" \
        $core_left $port_right [dict size $port_members] $port_area]
}
