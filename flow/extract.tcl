# Parasitics of the final layout

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_tags {LVT L RVT R SLVT SL}

# Read the kit's layers, the cells and the final DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(CELL_VT) {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach macro $::env(DESIGN_MACROS) {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# Set the cuts' resistances. The command takes its units from a library, so one is read
# first; the technology LEF has no resistance for its cuts.
read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_[lindex $::env(CELL_VT) 0]_TT_nldm_*.lib*] 0]
source $platform_dir/setRC.tcl

# Extract with the kit's one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
