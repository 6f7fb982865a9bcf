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
