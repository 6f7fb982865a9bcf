# Clock trees of the low-power variant: the base's stage, with each memory's clock gate on the
# register tree and the port registers' arrival held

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

# Take the memories' clock gates off the clock. The tree builder would give the gated memories
# a tree of their own, balanced apart from the registers, so each gate joins the register tree
# once it stands.
proc memory_gate {inst} {
    set net [[$inst findITerm clk] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
        error "the clock pin of [$inst getName] is not driven by a clock gate"
    }
    return [$driver getInst]
}

set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [memory_gate $inst]
    set gate_clock [$gate findITerm CLK]
    lappend memories [list $inst $gate [[$gate_clock getNet] getName]]
    $gate_clock disconnect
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

# Nets of the register tree that drive leaf buffers of registers without a clock gate between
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

# Hang each memory on the register tree through its gate. Take the branch net nearest to the
# clock pin, as release 1.2 does for its hang buffer, and feed the gate from the net one level
# above it. The gate then stands in for the branch's tree buffer and the hang buffer, of the
# branch's leaf size, for a leaf, so the clock pin lands at its registers' latency. A gate
# that drove the pin alone would give it about 230 ps of slew.
set branches [branch_nets $block [lindex $memories 0 2]]
foreach entry $memories {
    lassign $entry inst gate root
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
    set tree_buffer [[$net getFirstOutput] getInst]
    set upper [[$tree_buffer findITerm A] getNet]
    [$gate findITerm CLK] connect $upper

    # Stand the buffer just outside the halo on the pin's side, and the gate beside it
    set offset [expr {($::env(MACRO_HALO) + 1.0) * $dbu}]
    set step [expr {2.0 * $dbu}]
    if {$pin_x < ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2} {
        set buffer_x [expr {$pin_x - $offset}]
        set gate_x [expr {$buffer_x - $step}]
    } else {
        set buffer_x [expr {$pin_x + $offset}]
        set gate_x [expr {$buffer_x + $step}]
    }
    $gate setLocation [expr {int($gate_x)}] [expr {int($pin_y)}]
    set name [string map {. _} [$inst getName]]
    insert_buffer -buffer_cell [$master getName] -load_pins [get_pins [$inst getName]/clk] \
        -location [list [expr {$buffer_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name ${name}_clock -net_name ${name}_clock
    puts [format "Memory clock: %s through %s from %s, above %s %.1f um away, by a %s" [$inst getName] \
        [$gate getName] [$upper getName] [$net getName] [expr {$best_distance / double($dbu)}] [$master getName]]
}

# Time the tree and count port delays from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_latency

# Hold the port registers' mean arrival where release 1.1's tree put it at the same stage, by
# sizing their leaves and the buffers above them within the tree's own cells. A top closed with
# release 1.2's models keeps its interface timing only if the routed arrival stays within 5 ps.
# A level with timing models of its own gives no arrival, and its port registers keep the tree's.
source grade/flow/port_clock.tcl
if {[info exists ::env(CTS_PORT_ARRIVAL)] && $::env(CTS_PORT_ARRIVAL) ne ""} {
    hold_port_arrival $::env(CTS_PORT_ARRIVAL) $::env(CTS_PORT_WINDOW) $::env(CTS_PORT_SIZES)
} else {
    puts "Port clock: no arrival to hold, the port registers keep the tree's"
}

# Move each memory's gate along the tree, and size its hang buffer, until the clock pin lands
# at its registers' mean latency. The nearest branch leaves a memory far from its registers'
# leaves up to 50 ps late. Memories tapped on one tree net move each other, so the passes go on
# until one changes no memory's choice.
# This follows the port registers' step, which moves the leaves of many memory registers too.
# The guard holds the mean over the port registers and one register in sixteen, since a stub
# on a net above the units' clock gates would move whole units.
source lp/flow/memory_clock.tcl
set tree_nets [upper_tree_nets $block [lindex $memories 0 2]]
set guard_pins [port_clock_pins]
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    if {[incr count] % 16 == 0} {
        lappend guard_pins [$inst findITerm CLK]
    }
}
set choices {}
set settled 0
for {set pass 1} {$pass <= 5 && !$settled} {incr pass} {
    set previous $choices
    set choices {}
    foreach entry $memories {
        lassign $entry inst gate root
        set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        lappend choices [balance_memory_clock $inst $gate $buffer $tree_nets $::env(CTS_MEMORY_SIZES) \
            $::env(CTS_MEMORY_FEED) $::env(CTS_MEMORY_REACH) $::env(CTS_MAX_SLEW) $guard_pins \
            $::env(CTS_MEMORY_GUARD)]
    }
    set settled [expr {$choices eq $previous}]
    puts "Memory clock: pass $pass [expr {$settled ? {changed nothing} : {done}}]"
}
if {!$settled} {
    puts "Memory clock: the taps had not settled after [expr {$pass - 1}] passes"
}

# Hold the memories' clock cells through the repairs below. Setup repair moves cells, and it
# took both snapshot gates 10 to 15 um away from their hang buffers, which put the clock pins
# 35 ps late. The hold is lifted before the layout is written, so later rounds can size them.
detailed_placement
set memory_cells {}
foreach entry $memories {
    lassign $entry inst gate root
    set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    lappend memory_cells [$gate getName] [$buffer getName]
    set feed [$block findInst [string map {. _} [$inst getName]]_clock_feed]
    if {$feed ne "NULL"} {
        lappend memory_cells [$feed getName]
    }
}
set_dont_touch [get_cells $memory_cells]

# Repair setup at SS and hold at FF, both corners loaded
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

# Legalize the new cells
detailed_placement
check_placement -verbose

# Report each memory's clock pin against its registers
estimate_parasitics -placement
foreach entry $memories {
    set name [[lindex $entry 0] getName]
    puts [format "Memory clock: %s %+.1f ps from its registers' mean late arrival after repair" $name \
        [memory_clock_offset $name [memory_clock_registers $name]]]
}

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

unset_dont_touch [get_cells $memory_cells]
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
