# Floorplan of the 2:1 derivative: the outline of its settings, the base's macro placement and
# power grid, and the derivative's own register-port fence and pins

source flow/setup.tcl

# Size the core from the netlist and the outline of the settings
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
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
    error "the core of $core_width x $core_height um is not whole rows and sites"
}
set margin $::env(CORE_MARGIN)
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows of %d sites),\
    utilization %.2f%%, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $rows $sites \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]

# Create the outline and rows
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

# The macros stand as in the strip: both banks stacked from the north edge with their pins west
# to the lanes, the corrected snapshot back to back with them, the table at the correlator's east
# end and the raw snapshot at the east edge, each 42 um macro against the north edge
source flow/macros.tcl

# Turn the raw snapshot over, pins still west. Its clock pin lies at the top of its pin edge, at
# the die's north-east corner where the register tree has no branch, and lands 22 ps late there.
# Mirrored, its M4 pins fall half a track off the grid, so it stands half a pitch lower.
set raw [find_macro $::env(MACRO_RAW)]
set raw_x [expr {double([lindex [$raw getLocation] 0]) / $dbu}]
set raw_y [expr {double([lindex [$raw getLocation] 1]) / $dbu - 0.024}]
$raw setPlacementStatus PLACED
place_macro -macro_name [$raw getName] -location [list $raw_x $raw_y] -orientation MX -exact
$raw setPlacementStatus FIRM
puts [format "Macro %s (%s) at %.3f %.3f MX" [$raw getName] [[$raw getMaster] getName] $raw_x $raw_y]

source 2to1/flow/regions.tcl
source $::env(PIN_SCRIPT)

# Insert taps and cut rows around the macros
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

source flow/pdn.tcl

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
