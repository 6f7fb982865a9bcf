# Memory clock cells sized on the routed wires

source lp/flow/memory_clock.tcl

# Size each memory's gate and hang buffer together for the clock pin nearest its registers'
# mean latency at SS, within the tree's slew limit. Sizes keep every cell in place, so only the
# wires at their pins are routed again.
set db [ord::get_db]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set registers [memory_clock_registers $name]
    set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    set gate [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    if {![regexp {^ICG} [[$gate getMaster] getName]]} {
        error "the hang buffer of $name is not driven by a clock gate"
    }
    set start_gate [[$gate getMaster] getName]
    set start_buffer [[$buffer getMaster] getName]
    set start [memory_clock_offset $name $registers]
    set best [list $start $start_gate $start_buffer]
    foreach gate_size $::env(ECO_MEMORY_GATES) {
        $gate swapMaster [$db findMaster $gate_size]
        foreach buffer_size $::env(CTS_MEMORY_SIZES) {
            $buffer swapMaster [$db findMaster $buffer_size]
            if {[memory_clock_slew $name $gate $buffer] > $::env(CTS_MAX_SLEW)} continue
            set offset [memory_clock_offset $name $registers]
            if {abs($offset) < abs([lindex $best 0])} {
                set best [list $offset $gate_size $buffer_size]
            }
        }
    }
    lassign $best offset gate_size buffer_size
    $gate swapMaster [$db findMaster $gate_size]
    $buffer swapMaster [$db findMaster $buffer_size]
    puts [format "Memory clock trim: %s %+.1f ps from its %d registers' mean by %s and %s, %+.1f ps by %s and %s" \
        $name $start [llength $registers] $start_gate $start_buffer $offset $gate_size $buffer_size]
}
