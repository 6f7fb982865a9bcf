# Clock trees of the 1.1 GHz grade: the base's stage, with the port registers' arrival held

source flow/corners.tcl
source flow/strip.tcl
source flow/reports.tcl

# Buffer the scan outputs. The chains were joined after the ports got their buffers,
# so each output gate drives its port directly.
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$bterm getNet] \
        -buffer_name ${name}_buffer -net_name ${name}_gated
}
detailed_placement

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the memories off the clock. The tree builder would give them a tree of their
# own, balanced apart from the registers, so they join the register tree once it stands.
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend memories [list $inst [[$pin getNet] getName]]
    $pin disconnect
}

# Build both trees from their ports
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -max_slew $::env(CTS_MAX_SLEW) \
    -apply_ndr $::env(CTS_NDR)

# Hang each memory on the register tree: a buffer beside its clock pin, fed by the
# tree net nearest to the pin among those that drive leaf buffers of registers without
# a clock gate between. Its latency then matches a leaf's.
proc clock_cell {master} {
    regexp {^(BUF|INV|CLKBUF)} [$master getName]
}

proc branch_nets {block root} {
    set branches {}
    set nets [list [$block findNet $root]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {![clock_cell [$inst getMaster]]} continue
                set output [[$inst findITerm Y] getNet]
                lappend next $output
                foreach load [$output getITerms] {
                    if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
                        dict set branches [$net getName] [list $net [$inst getMaster]]
                        break
                    }
                }
            }
        }
        set nets $next
    }
    return [dict values $branches]
}

set branches [branch_nets $block [lindex $memories 0 1]]
foreach entry $memories {
    lassign $entry inst root
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance Inf
    foreach branch $branches {
        lassign $branch net master
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $branch
                set best_distance $distance
            }
        }
    }
    lassign $best net master
    $pin connect $net

    # Stand the buffer just outside the halo on the pin's side
    set offset [expr {($::env(MACRO_HALO) + 1.0) * $dbu}]
    if {$pin_x < ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2} {
        set buffer_x [expr {($pin_x - $offset) / double($dbu)}]
    } else {
        set buffer_x [expr {($pin_x + $offset) / double($dbu)}]
    }
    set name [string map {. _} [$inst getName]]
    insert_buffer -buffer_cell [$master getName] -load_pins [get_pins [$inst getName]/clk] \
        -location [list $buffer_x [expr {$pin_y / double($dbu)}]] \
        -buffer_name ${name}_clock -net_name ${name}_clock
    puts [format "Memory clock: %s from %s, %.1f um away, by a %s" [$inst getName] [$net getName] \
        [expr {$best_distance / double($dbu)}] [$master getName]]
}

# Time the tree and count port delays from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_latency

# Hold the port registers' mean arrival where release 1.1's tree put it at the same stage, by
# sizing their leaves and the buffers above them within the tree's own cells. A top closed with
# release 1.2's models keeps its interface timing only if the routed arrival stays within 5 ps.
source grade/flow/port_clock.tcl
hold_port_arrival $::env(CTS_PORT_ARRIVAL) $::env(CTS_PORT_WINDOW) $::env(CTS_PORT_SIZES)

# Repair setup at SS and hold at FF, both corners loaded
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

# Legalize the new cells
detailed_placement
check_placement -verbose

# Report in functional mode
source flow/stage_reports.tcl
estimate_parasitics -placement
report_late_stage cts

# Repair hold in shift mode too, where the resets come from the pins and the scan
# ports are live. The mode change drops the functional constraints, so this comes last.
set_mode shift
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
