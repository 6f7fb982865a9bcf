# Global placement

source flow/setup.tcl
source flow/strip.tcl

# Buffer the ports
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# Cells on a net other than the given one, driving it or loading it
proc net_neighbours {net from_inst want_driver} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $from_inst} continue
        if {$want_driver ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        lappend found $iterm
    }
    return $found
}

# The register that a sample pin's buffer feeds, through at most three gates, or the
# register that drives an output buffer through buffers and inverters
proc sample_register {buffer is_input} {
    set registers {}
    set frontier [list $buffer]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {$is_input ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
                if {[$iterm getNet] eq "NULL"} continue
                foreach other [net_neighbours [$iterm getNet] $inst [expr {!$is_input}]] {
                    set cell [$other getInst]
                    set master [$cell getMaster]
                    if {[$master isSequential]} {
                        if {!$is_input || [[$other getMTerm] getName] eq "D"} {
                            dict set registers [$cell getName] $cell
                        }
                    } elseif {$is_input || [regexp {^(BUF|INV|HB)} [$master getName]]} {
                        lappend next $cell
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict values $registers]
}

# Hold each sample pin's port buffer in the row at its pin, and each data bit's register
# one or two rows further in, alternating so that neighbours do not overlap. The input
# registers also write the raw snapshot, and the output registers are fed by the lanes,
# so the placer would otherwise pull them far from their pins.
set held_location {}
set sample_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(in|out)_(valid|data\[(\d+)\])$} $name -> side kind bit]} continue
    set is_input [expr {$side eq "in"}]
    set net [$bterm getNet]
    set ends [net_neighbours $net NULL [expr {!$is_input}]]
    set buffer [[lindex $ends 0] getInst]
    if {[llength $ends] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "sample pin $name has no port buffer of its own"
    }
    set cells [list $buffer 0]
    if {$kind ne "valid"} {
        set registers [sample_register $buffer $is_input]
        if {[llength $registers] != 1} {
            error "sample pin $name reaches [llength $registers] registers, not one"
        }
        lappend cells [lindex $registers 0] [expr {1 + $bit % 2}]
    }

    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    foreach {inst row} $cells {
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
    incr sample_count
}
puts "Samples: port buffers and registers of $sample_count pins held at their pins"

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
