# Pin placement of the 2:1 derivative: the samples over their lanes' quarters as in the strip,
# the register port over the fence on the west edge, and the resets and scan pins around it

proc bus_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set die_right [expr {$core_right + $margin}]
set die_top [expr {$core_top + $margin}]
set track_pitch 0.048
set track_offset 0.012

# The location is the pin's centre, so a pin starts half its length inside the edge.
set sample_length 0.084

# Samples of lane k spread evenly over its own quarter, inputs south and outputs north,
# so that each bit's port buffer and register fit above or below its own pin
for {set lane 0} {$lane < 4} {incr lane} {
    set left [expr {$datapath_x + $lane * $lane_width + 1.0}]
    set right [expr {$datapath_x + ($lane + 1) * $lane_width - 1.0}]
    set inputs [bus_bits in_data [expr {12 * $lane}] [expr {12 * $lane + 11}]]
    set outputs [bus_bits out_data [expr {16 * $lane}] [expr {16 * $lane + 15}]]
    if {$lane == 0} {
        set inputs [linsert $inputs 0 in_valid]
        set outputs [linsert $outputs 0 out_valid]
    }
    foreach {pins y} [list $inputs [expr {$sample_length / 2}] $outputs [expr {$die_top - $sample_length / 2}]] {
        set spacing [expr {($right - $left) / [llength $pins]}]
        set index 0
        foreach pin $pins {
            set x [expr {$left + ($index + 0.5) * $spacing}]
            set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
            place_pin -pin_name $pin -layer $::env(PIN_LAYER_V) -location [list $x $y] \
                -pin_size [list 0.024 $sample_length]
            incr index
        }
    }
}

# Register port and its clock and reset over the fence's height on the west edge, in order
set port_pins [concat reg_clk reg_rst_n reg_req reg_we [bus_bits reg_addr 0 9] \
    [bus_bits reg_wdata 0 31] reg_ack [bus_bits reg_rdata 0 31]]
set_io_pin_constraint -pin_names $port_pins -region [format "left:%.3f-%.3f" $port_bottom $port_top] -group -order

# The core reset, test controls and half the scan chains below the fence, the other half above
set gap 1.0
set south_pins [list core_rst_n test_mode scan_en]
set north_pins {}
for {set chain 0} {$chain < 8} {incr chain} {
    if {$chain < 4} {
        lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
        lappend north_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set_io_pin_constraint -pin_names $south_pins -group -order \
    -region [format "left:%.3f-%.3f" [expr {$port_bottom - $gap - 10.0}] [expr {$port_bottom - $gap}]]
set_io_pin_constraint -pin_names $north_pins -group -order \
    -region [format "left:%.3f-%.3f" [expr {$port_top + $gap}] [expr {$port_top + $gap + 10.0}]]

# Core clock at the middle of the south edge
set clock_x [expr {$track_offset + round(($die_right / 2.0 - $track_offset) / $track_pitch) * $track_pitch}]
set clock_length 0.5
place_pin -pin_name core_clk -layer $::env(PIN_LAYER_V) -location [list $clock_x [expr {$clock_length / 2}]] \
    -pin_size [list 0.024 $clock_length]

place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -min_distance 2 -min_distance_in_tracks
