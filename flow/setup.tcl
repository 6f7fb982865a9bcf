# Libraries, design and constraints

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set vt_tags {LVT L RVT R SLVT SL}

# Read the slow corner
foreach vt $::env(CELL_VT) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
foreach macro $::env(DESIGN_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# Load the netlist or the previous stage
set from_database [expr {[file extension $::env(STAGE_INPUT)] eq ".odb"}]
if {$from_database} {
    read_db $::env(STAGE_INPUT)
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(CELL_VT) {
        read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
    }
    foreach macro $::env(DESIGN_MACROS) {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_verilog $::env(STAGE_INPUT)
    link_design $::env(DESIGN_TOP)
}

# The floorplan reads the constraints once the flops are swapped, because exceptions
# that name a register are dropped with the instance.
if {$from_database} {
    read_sdc $::env(FLOW_SDC)
}

# Set wire parasitics and layers
source $platform_dir/setRC.tcl
if {$from_database} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}
set_dont_use $::env(PNR_DONT_USE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
