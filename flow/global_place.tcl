# Global placement

source flow/setup.tcl
source flow/strip.tcl

# Buffer the ports
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# Place once to find where the flops lie
global_placement -timing_driven -virtual_cts -density $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)

source flow/scan_stitch.tcl

# Buffer the static test controls, which buffer_ports leaves out. Timing-driven
# placement drops inner buffers, so this waits for the chains.
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [[$block findBTerm $port] getNet] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Settle the chains and the scan output gates
global_placement -incremental -timing_driven -virtual_cts -density $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)

# Report and save
source flow/reports.tcl
estimate_parasitics -placement
report_stage global_place

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog -remove_cells $::env(TAP_CELL) $::env(STAGE_OUTPUT).v
