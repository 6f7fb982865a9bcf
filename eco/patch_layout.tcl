# Functional ECO on the routed layout

source flow/corners.tcl
source flow/stage_reports.tcl
source $::env(ECO_PATCH)

set rules $platform_dir/rcx_patterns.rules
set prefix eco_

# Each net's pins with the master and place of their cells, to find what the ECO touches
proc net_states {block} {
    set states {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set states [$net getName] [lsort $pins]
    }
    return $states
}

# Time the start
extract_parasitics -ext_model_file $rules -for_timing
report_late_stage eco_start

# Keep every start cell in place
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Take the fill out, and note it so that what the new cells leave free is filled as before
set fill {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
puts "ECO: [llength $fill] fill cells taken out"

# Note the cells that drive nothing at the start, which the sweep leaves alone
proc unloaded_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
        if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
        set used 0
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                set used 1
            }
        }
        if {$outputs && !$used} {
            lappend cells $inst
        }
    }
    return $cells
}
set idle_at_start {}
foreach inst [unloaded_cells $block] {
    dict set idle_at_start [$inst getName] 1
}
puts "ECO: [dict size $idle_at_start] cells drive nothing at the start"
set before [net_states $block]
global_route -start_incremental

# Find a net that the patch names: its own new net, or the net that a frozen cell drives
proc patch_net {block reference} {
    global prefix
    switch [lindex $reference 0] {
        new {
            set name $prefix[string trim [lindex $reference 1] _]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        driver {
            lassign $reference kind cell pin old_net
            set inst [$block findInst $cell]
            if {$inst ne "NULL"} {
                return [[$inst findITerm $pin] getNet]
            }
            set net [$block findNet $old_net]
            if {$net ne "NULL"} {
                return $net
            }
            error "ECO: neither $cell nor net $old_net is in the layout"
        }
        port {
            set net [[$block findBTerm [lindex $reference 1]] getNet]
            # Take a port's buffered net where the port drives its buffer alone
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    return [[$buffer findITerm Y] getNet]
                }
            }
            return $net
        }
        default {
            error "ECO: unknown net reference $reference"
        }
    }
}

# Place a cell at the mean place of the cells on its nets
proc place_near {block inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return 0
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return 1
}

# Add the new flip-flops as scan flops, beside the request synchroniser
set anchor [$block findInst u_port.u_request_sync.sync_first\$_DFF_P_]
set scan_enable [[$anchor findITerm SE] getNet]
set new_cells {}
set new_registers {}
lassign [$anchor getLocation] anchor_x anchor_y
foreach entry $patch_registers {
    lassign $entry name master pins
    regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
    foreach connection $pins {
        lassign $connection pin reference
        if {$pin eq "CLK"} continue
        [$inst findITerm $pin] connect [patch_net $block $reference]
    }
    [$inst findITerm SE] connect $scan_enable
    $inst setLocation $anchor_x $anchor_y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    lappend new_registers $inst
}

# Add the new gates
foreach entry $patch_gates {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $prefix[string trim $name _]]
    foreach connection $pins {
        lassign $connection pin reference
        [$inst findITerm $pin] connect [patch_net $block $reference]
    }
    lappend new_cells $inst
}

# Move the changed register inputs onto the new logic
foreach entry $patch_inputs {
    lassign $entry name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [patch_net $block $reference]
}
puts "ECO: [llength $new_registers] flip-flops and [expr {[llength $new_cells] - [llength $new_registers]}] gates added, [llength $patch_inputs] register inputs moved"

# Sweep gates whose outputs no longer drive anything
set removed {}
while 1 {
    set dead {}
    foreach inst [unloaded_cells $block] {
        if {![dict exists $idle_at_start [$inst getName]]} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        lappend removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "ECO: [llength $removed] dead cells removed"
set file [open $::env(BUILD_DIR)/eco_removed.txt w]
puts $file [join [lsort $removed] \n]
close $file

# Place each gate that feeds a flip-flop beside it, so that the flip-flop's own output, which
# often returns through the gate, takes no long wire. Place the other gates among what they
# connect, twice so that chains of new gates settle.
proc place_at_load {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {[[$cell getMaster] isSequential] && [$cell getPlacementStatus] ne "NONE"} {
                $inst setLocation {*}[$cell getLocation]
                $inst setPlacementStatus PLACED
                return 1
            }
        }
    }
    return 0
}
set at_load {}
foreach inst $new_cells {
    if {[lsearch -exact $new_registers $inst] < 0 && [place_at_load $inst]} {
        lappend at_load $inst
    }
}
foreach round {1 2} {
    foreach inst $new_cells {
        if {[lsearch -exact $new_registers $inst] >= 0 || [lsearch -exact $at_load $inst] >= 0} continue
        place_near $block $inst
    }
}

# Place the synchroniser's flip-flops beside the request synchroniser's first stage
foreach inst $new_registers {
    if {[string match *access_blocked* [$inst getName]]} {
        place_near $block $inst
    }
}

# Clock each new flip-flop from the nearest leaf of its tree
set core_leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_core_clk [$net getName]]} {
        lappend core_leaves $net
    }
}
proc nearest_leaf {leaves inst} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance inf
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}
foreach inst $new_registers {
    set leaf [nearest_leaf $core_leaves $inst]
    [$inst findITerm CLK] connect $leaf
    puts "ECO: [$inst getName] clocked from [$leaf getName]"
}

# Stitch the new flip-flops into the chain ahead of the request synchroniser's second stage
set tail [$block findInst u_port.u_request_sync.sync_second\$_DFF_P_]
set scan_into [$tail findITerm SI]
set chain_net [$scan_into getNet]
$scan_into disconnect
foreach inst $new_registers {
    [$inst findITerm SI] connect $chain_net
    set chain_net [[$inst findITerm QN] getNet]
}
$scan_into connect $chain_net
global_connect

# Legalize the new cells with every start cell locked
proc lock_start_cells {block start_status} {
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_start_cells {block start_status} {
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} {
            $inst setPlacementStatus [dict get $start_status [$inst getName]]
        }
    }
}
lock_start_cells $block $start_status
detailed_placement

# Repair slew, fanout and timing on the new nets alone. Start cells and the nets that the
# patch leaves alone are marked untouchable, so that repair neither sizes nor buffers them.
set new_nets {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![string match clknet* [$net getName]]} {
            dict set new_nets [$net getName] 1
        }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "ECO: [dict size $new_nets] nets open to repair"
estimate_parasitics -placement
puts "ECO: setup [reported_number {report_worst_slack -max -digits 1}] ps, hold [reported_number {report_worst_slack -min -digits 1}] ps before repair"
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
puts "ECO: setup [reported_number {report_worst_slack -max -digits 1}] ps, hold [reported_number {report_worst_slack -min -digits 1}] ps after repair"
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
unlock_start_cells $block $start_status
check_placement -verbose
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        puts "ECO: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
    }
}

# Destroy the wires of nets whose pins changed, and route them again
set touched {}
dict for {net_name pins} [net_states $block] {
    if {[dict exists $before $net_name] && [dict get $before $net_name] eq $pins} continue
    lappend touched $net_name
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [llength $touched] nets touched"
set file [open $::env(BUILD_DIR)/eco_nets.txt w]
puts $file [join [lsort $touched] \n]
close $file
global_route -end_incremental
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
set drc_report $::env(BUILD_DIR)/eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Put back the fill that no new cell overlaps, then fill the gaps that are left
set taken {}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set returned 0
foreach entry $fill {
    lassign $entry name master location orient
    set master [[ord::get_db] findMaster $master]
    lassign $location x y
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span left_edge right_edge
            if {$x < $right_edge && $right > $left_edge} {
                set free 0
                break
            }
        }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr returned
}
puts "ECO: $returned of [llength $fill] fill cells put back"
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $drc_report
set markers [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
puts "ECO: $markers router markers"
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(STAGE_OUTPUT).v

# Time the extracted wires
extract_parasitics -ext_model_file $rules -for_timing
report_late_stage eco_final [list "router_markers $markers"]
