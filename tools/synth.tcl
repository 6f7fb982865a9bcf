# ADCCAL synthesis

set top $::env(DESIGN_TOP)
set netlist $::env(SYNTH_NETLIST)
set stages $::env(SYNTH_STAGES)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, standard cells first for the time unit
foreach vt $::env(SYNTH_VT) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
foreach macro $::env(DESIGN_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# Keep cells without a scan twin out of the netlist
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the source, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the source
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach setting $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $setting
    }
}
read_rtl -top $top -include $::env(RTL_DIR) {*}$parameters {*}$::env(RTL_FILES)

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $stages
report_results
report_cell_usage > $::env(SYNTH_REPORT_DIR)/synth_usage.txt
report_checks -path_count 5 > $::env(SYNTH_REPORT_DIR)/synth_checks.txt
write_netlist $netlist
