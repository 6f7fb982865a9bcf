#!/usr/bin/env tclsh
# Broken layout for the floorplan check

# Turn the raw snapshot by 90 degrees, move out_data[0] to the south edge, and move a
# register-port register and in_data[0]'s register to x = 250 um, far from their pins
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

set count [regsub {(- u_snap\.u_raw\.u_mem fakeram_256x64 \+ FIXED \( -?\d+ -?\d+ \) )\S+} $text {\1E} text]
if {$count != 1} {
    error "raw snapshot not found in $source"
}
set start [string first "- out_data\[0\] + NET" $text]
set end [string first ";" $text $start]
set pin [string range $text $start $end]
if {![regsub {(PLACED|FIXED) \( (-?\d+) -?\d+ \) \S+} $pin {\1 ( \2 0 ) N} moved]} {
    error "out_data\[0\] not found in $source"
}
set text [string replace $text $start $end $moved]

set count [regsub {(- u_port\.reg_rdata\\\[0\\\]\S* \S+ \+ PLACED \( )-?\d+} $text {\1250000} text]
if {$count != 1} {
    error "u_port.reg_rdata\[0\] not found in $source"
}

set count [regsub {(- u_front0\.raw_sample\\\[0\\\]\S* \S+ \+ PLACED \( )-?\d+} $text {\1250000} text]
if {$count != 1} {
    error "u_front0.raw_sample\[0\] not found in $source"
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "Wrote $target: u_snap.u_raw.u_mem turned to R270 (E), out_data\[0\] moved to the south edge,\
    u_port.reg_rdata\[0\] and u_front0.raw_sample\[0\] moved to x = 250 um"
