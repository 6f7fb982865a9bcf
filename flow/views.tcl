# Hand-off views of one corner and mode

source flow/corners.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set stem $::env(VIEW_DIR)/$::env(DESIGN_TOP)

# Time the parasitics that the hand-off carries. The kit has one set of extraction rules,
# so one SPEF serves every corner.
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# Write the timing model of this corner alone. With several corners loaded, the fast
# model takes the slow clock-to-output times.
set name [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
write_timing_model -library_name $::env(DESIGN_TOP)_$name -cell_name $::env(DESIGN_TOP) ${stem}_$name.lib

# Write the abstract and the netlist once
if {[info exists ::env(VIEW_ABSTRACT)] && $::env(VIEW_ABSTRACT)} {
    write_abstract_lef ${stem}.lef
    write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] ${stem}.v
}
