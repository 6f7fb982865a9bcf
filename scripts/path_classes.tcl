# Worst setup slack by class of path: a report for the closure record, not a check

source [file dirname [info script]]/timing_setup.tcl

proc worst {label args} {
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        puts [format "%-28s no path" $label]
        return
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "%-28s %8.1f ps  %s -> %s" $label $slack $start $end]
}

set gates [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "direction == input"]
set gate_enables [lsearch -all -inline -not [lmap pin $gates {expr {[get_property $pin lib_pin_name] eq "ENA" ? $pin : ""}}] {}]
set memory_gate_enables [lsearch -all -inline -not [lmap pin $gate_enables {
    expr {[string match *.u_gate.u_icg/ENA [get_full_name $pin]] ? $pin : ""}}] {}]
set memories [get_cells -quiet -filter "ref_name =~ fakeram*"]
set memory_outputs [get_pins -quiet -of_objects $memories -filter "direction == output"]
set memory_inputs [get_pins -quiet -of_objects $memories -filter "direction == input"]

puts "Worst setup slack by class, $corner"
worst "all" 
worst "update loops" -path_group update_loop
worst "clock-gate enables" -to $gate_enables
if {[llength $memory_gate_enables]} {
    worst "memory gate enables" -to $memory_gate_enables
}
worst "memory reads" -from $memory_outputs
set bank_outputs [get_pins -quiet -of_objects [get_cells -quiet u_wave.u_bank*.u_mem] -filter "direction == output"]
if {[llength $bank_outputs]} {
    worst "bank reads" -from $bank_outputs
}
set lane_registers [get_cells -quiet -filter "is_sequential" {u_front* u_diff* u_tcorr* u_spur* u_window.*}]
if {[llength $lane_registers]} {
    worst "into the lanes" -to [get_pins -quiet -of_objects $lane_registers -filter "direction == input"]
}
worst "memory inputs" -to $memory_inputs
worst "in_valid" -from [get_ports in_valid]
worst "in_data" -from [get_ports {in_data[*]}]
worst "outputs" -to [get_ports {out_valid out_data[*]}]
worst "reg_clk to core_clk" -from [get_clocks reg_clk] -to [get_clocks core_clk]
worst "core_clk to reg_clk" -from [get_clocks core_clk] -to [get_clocks reg_clk]
