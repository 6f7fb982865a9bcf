# Macro placement

proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no macro matches $pattern"
}

# Place a macro with its top edge at the given height and its pin edge to one side
proc place_macro_at {pattern x top orient} {
    set inst [find_macro $pattern]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [$inst getMaster]
    set height [expr {double([$master getHeight]) / $dbu}]
    set y [expr {$top - $height}]

    # Snap down to a multiple of the M4 pitch, because the M4 tracks and the macro's M4 pins
    # both start 0.012 um above their origins, and a pin off its track has no access point
    set m4 [[ord::get_db_tech] findLayer M4]
    set grid [[ord::get_db_block] findTrackGrid $m4]
    set pitch [expr {double([lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]) / $dbu}]
    set y [expr {floor($y / $pitch + 1e-6) * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %s (%s) at %.3f %.3f %s" [$inst getName] [$master getName] $x $y $orient]
    return $inst
}

set halo $::env(MACRO_HALO)
set macro_gap [expr {2 * $halo}]

# Stack both banks against the north edge, pins west to the lanes
set bank_left [expr {$bank_x + $halo}]
set upper_bank [place_macro_at $::env(MACRO_BANK_UPPER) $bank_left $core_top R0]
set bank_height [expr {double([[$upper_bank getMaster] getHeight]) / $dbu}]
set bank_width [expr {double([[$upper_bank getMaster] getWidth]) / $dbu}]
set lower_top [expr {$core_top - $bank_height - $macro_gap}]
set lower_top [expr {$core_bottom + floor(($lower_top - $core_bottom) / $row_height) * $row_height}]
place_macro_at $::env(MACRO_BANK_LOWER) $bank_left $lower_top R0

# Corrected snapshot back to back with the banks, pins east to the correlator
set corrected_x [expr {$bank_left + $bank_width + $macro_gap}]
set corrected_x [expr {ceil($corrected_x / $site_width - 1e-6) * $site_width}]
place_macro_at $::env(MACRO_CORRECTED) $corrected_x $core_top MY

# Table at the east end of the correlator region, pins west to the correlator and
# synthesizer, its back to the timing estimator
set table [find_macro $::env(MACRO_TABLE)]
set table_x [expr {$timing_x - $halo - double([[$table getMaster] getWidth]) / $dbu}]
set table_x [expr {floor($table_x / $site_width + 1e-6) * $site_width}]
place_macro_at $::env(MACRO_TABLE) $table_x $core_top R0

# Raw snapshot flush with the east edge, pins west to the timing estimator that reads it
set raw [find_macro $::env(MACRO_RAW)]
set raw_width [expr {double([[$raw getMaster] getWidth]) / $dbu}]
place_macro_at $::env(MACRO_RAW) [expr {$core_right - $raw_width}] $core_top R0

# Keep global placement off the pin edges of the macros, so that their wires have room.
# The blockages are soft because the taps and end caps stand in them.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    set bottom [expr {max($core_bottom, double([$box yMin]) / $dbu - $halo)}]
    if {[$inst getOrient] eq "MY"} {
        set region [list [expr {$right + $halo}] $bottom [expr {$right + $halo + $::env(MACRO_PIN_CHANNEL)}] $core_top]
    } else {
        set region [list [expr {$left - $halo - $::env(MACRO_PIN_CHANNEL)}] $bottom [expr {$left - $halo}] $core_top]
    }
    create_blockage -region $region -soft
}
