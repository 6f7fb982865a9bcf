# Sample ports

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

# Each sample pin's port buffer, and each data bit's register, as a list of
# {instance is_input pin_x row}: the buffer goes in the row at the pin, the register one
# or two rows further in, alternating so that neighbours do not overlap
proc sample_cells {block dbu} {
    set cells {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(in|out)_(valid|data\[(\d+)\])$} $name -> side kind bit]} continue
        set is_input [expr {$side eq "in"}]
        set ends [net_neighbours [$bterm getNet] NULL [expr {!$is_input}]]
        if {[llength $ends] != 1 || ![string match BUF* [[[[lindex $ends 0] getInst] getMaster] getName]]} {
            error "sample pin $name has no port buffer of its own"
        }
        set buffer [[lindex $ends 0] getInst]
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend cells [list $buffer $is_input $pin_x 0]
        if {$kind ne "valid"} {
            set registers [sample_register $buffer $is_input]
            if {[llength $registers] != 1} {
                error "sample pin $name reaches [llength $registers] registers, not one"
            }
            lappend cells [list [lindex $registers 0] $is_input $pin_x [expr {1 + $bit % 2}]]
        }
    }
    return $cells
}
