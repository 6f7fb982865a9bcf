# Hand-off views of one corner

source flow/corners.tcl

set corner $::env(VIEW_CORNER)
set stem $::env(VIEW_DIR)/$::env(DESIGN_TOP)
set rules $platform_dir/rcx_patterns.rules

# Write the timing model of this corner alone. With several corners loaded, the fast
# model takes the slow clock-to-output times.
extract_parasitics -ext_model_file $rules -for_timing
write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) \
    ${stem}_$corner.lib

# Write the abstract, the netlist, the constraints and the parasitics once. The kit has
# one set of extraction rules, so one SPEF serves every corner.
if {$corner eq "TT"} {
    write_abstract_lef ${stem}.lef
    write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] ${stem}.v
    write_sdc ${stem}.sdc
    extract_parasitics -ext_model_file $rules
    write_spef ${stem}.spef
}
