# Repair and detailed placement

source flow/setup.tcl
source flow/strip.tcl
source flow/reports.tcl

# Repair slew, load and fanout, the test controls' nets too
estimate_parasitics -placement
repair_design -case_ports

# Legalize and improve. The sample ports' buffers and registers stay where the legalizer
# puts them, beside their pins, because the improvement for wire length would pull the
# output registers up to 6 um towards the lanes.
detailed_placement
source flow/samples.tcl
set sample_cells [lmap cell [sample_cells $block $dbu] {lindex $cell 0}]
foreach inst $sample_cells {
    $inst setPlacementStatus LOCKED
}
improve_placement -random_seed $::env(PLACE_SEED)
foreach inst $sample_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Check that every cell and macro reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Report and save
estimate_parasitics -placement
report_stage place

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog -remove_cells $::env(TAP_CELL) $::env(STAGE_OUTPUT).v
