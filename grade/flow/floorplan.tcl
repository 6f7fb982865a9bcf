# Floorplan of the 1.1 GHz grade: the base's, with release 1.2's pins placed from the pin table

source flow/setup.tcl

# Size the core from the netlist
set row_height 0.27
set site_width 0.054
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
} else {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
    set core_width [expr {round($aspect * $core_height / $site_width) * $site_width}]
}
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Create the outline and rows
set margin $::env(CORE_MARGIN)
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

source flow/strip.tcl
puts [format "Regions: register %.2f, datapath %.2f, bank column %.2f, correlator %.2f, timing %.2f to %.2f um" \
    $register_x $datapath_x $bank_x $correlator_x $timing_x $east_x]

source flow/scan_swap.tcl
read_sdc $::env(FLOW_SDC)

source flow/macros.tcl
source flow/regions.tcl
source flow/pin_table.tcl

# Insert taps and cut rows around the macros
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

source flow/pdn.tcl

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
