# Setup slack of the update loops

source [file dirname [info script]]/timing_setup.tcl

# Take the worst endpoint of the group from its end report
set group update_loop
with_output_to_variable text {report_checks -path_group $group -path_delay max -format end -group_path_count 1 -digits 1}
set slack ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> endpoint required arrival value]} {
        set slack $value
        break
    }
}
if {$slack eq ""} {
    puts "FAIL: no path of group $group in the report:"
    puts $text
    exit 1
}
puts "Path group $group at $corner: worst setup slack $slack ps at $endpoint"

# Keep the worst path in full
if {[info exists ::env(CHECK_REPORT)]} {
    report_checks -path_group $group -path_delay max -group_path_count 1 -format full_clock_expanded \
        -digits 1 > $::env(CHECK_REPORT)
    puts "Worst path written to $::env(CHECK_REPORT)"
}

if {$slack < 0} {
    puts "FAIL: update-loop setup slack $slack ps is negative"
    exit 1
}
puts "PASS: update-loop setup slack $slack ps"
