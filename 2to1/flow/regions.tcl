# Register-port fence of the 2:1 derivative
#
# The fence holds the registers of the port's clock with the logic that feeds them, as in the
# strip, at the strip's area and utilization. A full-height fence here would be about 1.2 um
# wide, less a row's end cap, narrower than a 1.35 um scan flop, so the fence is a rectangle
# against the west edge, as wide as the register region and as tall as its area needs, centred
# on the register-port pins. The request's synchroniser into core_clk stays free, beside the
# register file that it strobes.

# The logic that feeds only the given registers, back to other registers, macros and pins
proc fence_cone {registers} {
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

set port_clock $::env(PORT_REGION_CLOCK)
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
if {![dict size $port_members]} {
    error "no register is clocked by $port_clock"
}
set port_members [dict merge $port_members [fence_cone $port_members]]

set port_area 0.0
dict for {name inst} $port_members {
    set master [$inst getMaster]
    set port_area [expr {$port_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set port_width [expr {$datapath_x - $core_left}]
set port_height [expr {$port_area / ($port_width * $::env(PORT_REGION_UTILIZATION) / 100.0)}]
set port_rows [expr {int(ceil($port_height / $row_height - 1e-6))}]
set port_center [expr {$core_bottom + $::env(PORT_REGION_CENTER) * ($core_top - $core_bottom)}]
set port_bottom [expr {$core_bottom + round(($port_center - $port_rows * $row_height / 2.0 - $core_bottom) / $row_height) * $row_height}]
set port_top [expr {$port_bottom + $port_rows * $row_height}]
if {$port_bottom < $core_bottom || $port_top > $core_top} {
    error "register-port fence of $port_rows rows does not fit the core's height"
}

set region [odb::dbRegion_create $block register_port]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($port_bottom * $dbu)}] \
    [expr {round($datapath_x * $dbu)}] [expr {round($port_top * $dbu)}]
set group [odb::dbGroup_create $region register_port]
dict for {name inst} $port_members {
    $group addInst $inst
}
puts [format "Region register_port: %.2f to %.2f um by %.2f to %.2f um, %d instances, %.1f um2 at %.1f%%" \
    $core_left $datapath_x $port_bottom $port_top [dict size $port_members] $port_area \
    [expr {100.0 * $port_area / (($datapath_x - $core_left) * ($port_top - $port_bottom))}]]
