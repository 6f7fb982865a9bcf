# Global placement

source flow/setup.tcl
source flow/strip.tcl

# Buffer the ports
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# Hold each sample pin's port buffer and each data bit's register beside the pin. The
# input registers also write the raw snapshot, and the output registers are fed by the
# lanes, so the placer would otherwise pull them far from their pins.
source flow/samples.tcl
set held_location {}
set sample_cells [sample_cells $block $dbu]
foreach cell $sample_cells {
    lassign $cell inst is_input pin_x row
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set x [expr {$core_left + round(($pin_x - $width / 2 - $core_left) / $site_width) * $site_width}]
    if {$is_input} {
        set y [expr {$core_bottom + $row * $row_height}]
    } else {
        set y [expr {$core_top - ($row + 1) * $row_height}]
    }
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    $inst setLocation {*}$location
    $inst setPlacementStatus LOCKED
    dict set held_location [$inst getName] $location
}
puts "Samples: [llength $sample_cells] port buffers and registers held at their pins"

# Registers outside the register-port fence that drive logic inside it, found before
# placement, which may buffer their outputs
set held_names {}
set fence [$block findRegion register_port]
if {$fence ne "NULL"} {
    set fenced {}
    foreach group [$fence getGroups] {
        foreach inst [$group getInsts] {
            dict set fenced [$inst getName] 1
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [dict exists $fenced [$inst getName]]} continue
        set output [$inst findITerm QN]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[dict exists $fenced [[$load getInst] getName]]} {
                lappend held_names [$inst getName]
                break
            }
        }
    }
}

# Place once to find where the flops lie
global_placement -timing_driven -virtual_cts -density $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)

# Hold those registers at the centre of their own unit's other registers. Along such a
# crossing the placer sees no preference, so it drags the register file's read data and
# acknowledge west with the port, and stretches their one-cycle paths from the read mux
# instead of the crossing, which is bounded to a full period and has half of it to spare.
foreach unit [lsort -unique [lmap name $held_names {lindex [split $name .] 0}]] {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $unit.* $name] || ![[$inst getMaster] isSequential] || $name in $held_names} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set centre [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    set count 0
    foreach name $held_names {
        if {[lindex [split $name .] 0] ne $unit} continue
        set inst [$block findInst $name]
        $inst setLocation {*}$centre
        $inst setPlacementStatus LOCKED
        dict set held_location $name $centre
        incr count
    }
    puts [format "Fence: %d registers of %s feeding the register port held at %.1f %.1f um" \
        $count $unit [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]]
}

source flow/scan_stitch.tcl

# Buffer the static test controls, which buffer_ports leaves out. Timing-driven
# placement drops inner buffers, so this waits for the chains.
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [[$block findBTerm $port] getNet] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Settle the chains and the scan output gates
global_placement -incremental -timing_driven -virtual_cts -density $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)

# Put the held registers back where they were held, since the incremental placement
# moves locked cells too, and leave them to the legalizer
dict for {name location} $held_location {
    set inst [$block findInst $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

# Report and save
source flow/reports.tcl
estimate_parasitics -placement
report_stage global_place

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog -remove_cells $::env(TAP_CELL) $::env(STAGE_OUTPUT).v
