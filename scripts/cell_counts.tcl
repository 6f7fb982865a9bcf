#!/usr/bin/env tclsh
# Cell counts of a netlist

set netlist [lindex $argv 0]
set file [open $netlist]
set total 0
set macros 0
set flops 0
set gates 0
array set by_vt {L 0 R 0 SL 0 SRAM 0}
while {[gets $file line] >= 0} {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> cell name]} {
        continue
    }
    if {[regexp {^fakeram} $cell]} {
        incr macros
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $cell -> vt]} {
        continue
    }
    incr total
    incr by_vt($vt)
    if {[regexp {^(DFF|SDF)} $cell]} {
        incr flops
    } elseif {[regexp {^ICG} $cell]} {
        incr gates
    }
}
close $file

puts "netlist $netlist"
puts "cells $total"
puts "macros $macros"
puts "flops $flops"
puts "clock_gates $gates"
foreach {vt name} {L lvt R rvt SL slvt SRAM sram} {
    puts [format "%s_cells %d (%.1f%%)" $name $by_vt($vt) [expr {$total ? 100.0 * $by_vt($vt) / $total : 0}]]
}
