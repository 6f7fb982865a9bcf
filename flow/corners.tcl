# Libraries by corner, design and constraints

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set library_ends {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib}

# Read each corner's cells. The memories have a typical view only, which serves every corner.
set corners $::env(FLOW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach vt $::env(CELL_VT) {
        dict for {group end} $library_ends {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$end
        }
    }
    foreach macro $::env(DESIGN_MACROS) {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# Load the previous stage
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)

# Set wire parasitics, layers and barred cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(PNR_DONT_USE)
