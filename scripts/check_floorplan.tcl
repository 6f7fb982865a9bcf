#!/usr/bin/env tclsh
# Floorplan and scan check

if {[llength $argv] < 1} {
    puts "usage: check_floorplan.tcl LAYOUT.def \[NETLIST.v\]"
    exit 2
}
set def_file [lindex $argv 0]
set failures 0
set checks 0

proc fail {message} {
    puts "  FAIL: $message"
    incr ::failures
}

proc pass {message} {
    puts "  ok: $message"
}

proc step {title} {
    incr ::checks
    puts "Check $::checks: $title"
}

# Settings come from the environment under make, else from the flow's settings file and the
# own checks' limits, the flow's settings taking precedence
proc read_settings {} {
    if {[info exists ::config]} {
        return
    }
    set ::config {}
    foreach path {scripts/checks.mk flow/config.mk} {
        set file [open $path]
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*[:?]?=\s*(.*)$} $line -> key value]} {
                dict set ::config $key [string trim $value]
            }
        }
        close $file
    }
}

proc setting {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    read_settings
    if {![dict exists $::config $name]} {
        error "setting $name is not defined"
    }
    return [dict get $::config $name]
}

proc has_setting {name} {
    if {[info exists ::env($name)]} {
        return [expr {[string trim $::env($name)] ne ""}]
    }
    read_settings
    return [expr {[dict exists $::config $name] && [dict get $::config $name] ne ""}]
}

set netlist_file [expr {[llength $argv] > 1 ? [lindex $argv 1] : "[setting BUILD_DIR]/synth.v"}]

# Read the layout
puts "Reading $def_file"
set file [open $def_file]
set text [read $file]
close $file

if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]} {
    error "no distance units in $def_file"
}
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1]} {
    error "no rectangular die area in $def_file"
}

proc section {text name} {
    set start [string first "\n$name " $text]
    set end [string first "\nEND $name" $text]
    if {$start < 0 || $end < 0} {
        return ""
    }
    return [string range $text [expr {$start + 1}] $end]
}

# Rows give the core
set core_x0 1e12
set core_y0 1e12
set core_x1 -1e12
set core_y1 -1e12
set rows {}
foreach {-> x y count step} [regexp -all -inline {\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $text] {
    set right [expr {$x + $count * $step}]
    lappend rows [list $x $y $right]
    set core_x0 [expr {min($core_x0, $x)}]
    set core_y0 [expr {min($core_y0, $y)}]
    set core_x1 [expr {max($core_x1, $right)}]
}
set row_height 270
set core_y1 [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]] + $row_height}]

# Components: name, master, x, y, orientation. Cells that placement added carry a source
# ahead of their place.
set components {}
set masters {}
foreach statement [split [section $text COMPONENTS] ";"] {
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> name master status x y orient]} {
        dict set components $name [list $master $x $y $orient]
        dict incr masters $master
    } elseif {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master]} {
        dict set components $name [list $master "" "" ""]
        dict incr masters $master
    }
}

# Pins: name, layer, x, y
set pins {}
foreach statement [split [section $text PINS] ";"] {
    if {[regexp {^\s*-\s+(\S+)\s+\+\s+NET} $statement -> name] &&
        [regexp {\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> status x y]} {
        regexp {LAYER\s+(\S+)} $statement -> layer
        dict set pins $name [list $layer $x $y]
    }
}

# Nets: for each net its connections, and for each pin of an instance its net
set net_pins {}
set pin_net {}
foreach statement [split [section $text NETS] ";"] {
    if {![regexp {^\s*-\s+(\S+)(.*)$} $statement -> net rest]} continue
    # Connections come before the first property, ahead of any routed wiring
    set rest [lindex [split $rest +] 0]
    foreach {-> first second} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $rest] {
        dict lappend net_pins $net [list $first $second]
        if {$first eq "PIN"} {
            dict set pin_net "PIN/$second" $net
        } else {
            dict set pin_net "$first/$second" $net
        }
    }
}
puts [format "  %d components, %d pins, %d nets, core %.2f x %.2f um" [dict size $components] \
    [dict size $pins] [dict size $net_pins] [expr {($core_x1 - $core_x0) / double($dbu)}] \
    [expr {($core_y1 - $core_y0) / double($dbu)}]]

# Cell sizes from the kit's LEF
set lef_dir [setting FLOW_HOME]/platforms/asap7/lef
set sizes {}
foreach lef [concat [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] [lmap macro [setting DESIGN_MACROS] {string cat $lef_dir/$macro.lef}]] {
    set file [open $lef]
    while {[gets $file line] >= 0} {
        if {[regexp {^MACRO (\S+)} $line -> master]} {
            continue
        }
        if {[regexp {^\s+SIZE ([0-9.]+) BY ([0-9.]+)} $line -> width height]} {
            dict set sizes $master [list $width $height]
        }
    }
    close $file
}

proc area_of {master} {
    if {![dict exists $::sizes $master]} {
        error "no LEF size for $master"
    }
    lassign [dict get $::sizes $master] width height
    return [expr {$width * $height}]
}

proc is_macro {master} {
    return [string match fakeram* $master]
}

# Starting utilization from the synthesized netlist
step "starting utilization [setting CORE_UTILIZATION]% within [setting CORE_UTILIZATION_TOLERANCE] points"
set synth_area 0.0
set file [open $netlist_file]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> master name] &&
        [dict exists $sizes $master]} {
        set synth_area [expr {$synth_area + [area_of $master]}]
    }
}
close $file
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) / ($dbu * $dbu)}]
set start [expr {100.0 * $synth_area / $core_area}]
if {abs($start - [setting CORE_UTILIZATION]) > [setting CORE_UTILIZATION_TOLERANCE]} {
    fail [format "starting utilization %.1f%% (cells and macros of %s over the core)" $start $netlist_file]
} else {
    pass [format "starting utilization %.1f%% of a %.1f um2 core" $start $core_area]
}
set now 0.0
dict for {name entry} $components {
    set master [lindex $entry 0]
    if {[dict exists $sizes $master]} {
        set now [expr {$now + [area_of $master]}]
    }
}
puts [format "  note: utilization of this layout %.1f%%" [expr {100.0 * $now / $core_area}]]

# Outline: the core from the rows, the die from its area
set outline [setting CORE_ASPECT_OUTLINE]
set aspect_target [setting CORE_ASPECT]
set aspect_tolerance [setting CORE_ASPECT_TOLERANCE_PCT]
step "outline, margins and $outline aspect $aspect_target within $aspect_tolerance%"
set outline_misses $failures
set core_width [expr {($core_x1 - $core_x0) / double($dbu)}]
set core_height [expr {($core_y1 - $core_y0) / double($dbu)}]
set die_width_um [expr {($die_x1 - $die_x0) / double($dbu)}]
set die_height_um [expr {($die_y1 - $die_y0) / double($dbu)}]
set outline_sizes [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width_um $die_height_um]

# Compare sizes in whole nanometres
proc nanometres {microns} {
    return [expr {round($microns * 1000.0)}]
}

if {[has_setting CORE_WIDTH] && [has_setting CORE_HEIGHT]} {
    if {[nanometres $core_width] != [nanometres [setting CORE_WIDTH]] ||
        [nanometres $core_height] != [nanometres [setting CORE_HEIGHT]]} {
        fail [format "core %.3f x %.3f um from the rows, not CORE_WIDTH x CORE_HEIGHT %s x %s um" \
            $core_width $core_height [setting CORE_WIDTH] [setting CORE_HEIGHT]]
    }
    set margin [setting CORE_MARGIN]
    foreach {side gap} [list west [expr {$core_x0 - $die_x0}] south [expr {$core_y0 - $die_y0}] \
                           east [expr {$die_x1 - $core_x1}] north [expr {$die_y1 - $core_y1}]] {
        if {[nanometres [expr {$gap / double($dbu)}]] != [nanometres $margin]} {
            fail [format "%s margin %.3f um, not CORE_MARGIN %s um" $side [expr {$gap / double($dbu)}] $margin]
        }
    }
} else {
    puts "  note: CORE_WIDTH or CORE_HEIGHT is not set, so the core's size and margins are not judged"
}

switch -- $outline {
    core {set aspect [expr {$core_width / $core_height}]}
    die {set aspect [expr {$die_width_um / $die_height_um}]}
    default {error "CORE_ASPECT_OUTLINE is '$outline', not core or die"}
}
set aspect_error [expr {100.0 * abs($aspect - $aspect_target) / $aspect_target}]
if {$aspect_error > $aspect_tolerance} {
    fail [format "%s aspect %.3f lies %.2f%% from %s, beyond %s%% (%s)" $outline $aspect $aspect_error \
        $aspect_target $aspect_tolerance $outline_sizes]
}
if {$failures == $outline_misses} {
    pass [format "%s, %s aspect %.3f within %.2f%% of %s" $outline_sizes $outline $aspect $aspect_error $aspect_target]
}

# Macros
step "macro orientation, north edge and keep-outs"
set macro_names {}
dict for {name entry} $components {
    lassign $entry master x y orient
    if {![is_macro $master]} continue
    lappend macro_names $name
    lassign [dict get $sizes $master] width height
    set x1 [expr {$x + round($width * $dbu)}]
    set y1 [expr {$y + round($height * $dbu)}]
    if {$orient ni {N FN FS}} {
        fail "$name ($master) has orientation $orient; only R0, MY and MX are allowed"
    } elseif {[string match u_wave.* $name] && $orient ne "N"} {
        fail "bank $name has orientation $orient, not R0"
    } else {
        pass "$name orientation $orient"
    }
    if {$x < $core_x0 || $y < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        fail "$name lies outside the core"
    }
    # A macro stands against the north edge within one M4 track pitch (0.048 um), because the
    # floorplan snaps it down onto the track grid of its pins
    if {$height > 30 && ($y1 > $core_y1 || $core_y1 - $y1 >= round(0.048 * $dbu))} {
        fail "$name does not stand against the north edge"
    }

    # Keep-out: no row and no cell within the halo
    set halo [expr {round([setting MACRO_HALO] * $dbu)}]
    set hx0 [expr {$x - $halo}]
    set hy0 [expr {$y - $halo}]
    set hx1 [expr {$x1 + $halo}]
    set hy1 [expr {$y1 + $halo}]
    set intruders 0
    foreach row $rows {
        lassign $row rx ry rx1
        if {$rx < $hx1 && $rx1 > $hx0 && $ry < $hy1 && $ry + $row_height > $hy0} {
            incr intruders
        }
    }
    if {$intruders} {
        fail "$intruders rows reach into the keep-out of $name"
    } else {
        pass "$name keeps [setting MACRO_HALO] um free of rows"
    }

    # A soft blockage runs along the pin edge
    set pin_x [expr {$orient eq "FN" ? $x1 + $halo : $x - $halo}]
    set found 0
    foreach {-> bx0 by0 bx1 by1} [regexp -all -inline {PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} [section $text BLOCKAGES]] {
        if {($bx0 == $pin_x || $bx1 == $pin_x) && $by1 >= $y1} {
            set found 1
        }
    }
    if {!$found} {
        fail "$name has no blockage along its pin edge"
    }
}
if {[llength $macro_names] != [setting DESIGN_MACRO_COUNT]} {
    fail "[llength $macro_names] macros, expected [setting DESIGN_MACRO_COUNT]"
}

# Pins
step "pin sides"
set die_width [expr {$die_x1 - $die_x0}]
set side_rules {
    {in_valid south} {in_data* south} {out_valid north} {out_data* north} {core_clk south}
    {reg_* west} {scan* west} {core_rst_n west} {reg_rst_n west} {test_mode west}
}
proc side_of {x y} {
    set distances [list [expr {$y - $::die_y0}] south [expr {$::die_y1 - $y}] north \
        [expr {$x - $::die_x0}] west [expr {$::die_x1 - $x}] east]
    set nearest [lsort -real -index 0 [lmap {distance side} $distances {list $distance $side}]]
    lassign [lindex $nearest 0] distance side
    if {$distance > $::dbu} {
        return inside
    }
    return $side
}
set misplaced 0
dict for {name entry} $pins {
    if {$name in {VDD VSS}} continue
    lassign $entry layer x y
    set side [side_of $x $y]
    set wanted ""
    foreach rule $side_rules {
        if {[string match [lindex $rule 0] $name]} {
            set wanted [lindex $rule 1]
            break
        }
    }
    if {$wanted eq ""} {
        fail "pin $name has no side rule"
    } elseif {$side ne $wanted} {
        fail "pin $name is on the $side edge, not $wanted"
        incr misplaced
    }
}
if {!$misplaced} {
    pass "[expr {[dict size $pins] - 2}] signal pins on their edges"
}
if {[dict exists $pins core_clk]} {
    set offset [expr {abs([lindex [dict get $pins core_clk] 1] - ($die_x0 + $die_x1) / 2.0) / $die_width}]
    if {$offset > 0.02} {
        fail [format "core_clk lies %.1f%% of the width from the middle" [expr {100 * $offset}]]
    } else {
        pass "core_clk at the middle of the south edge"
    }
}

# Sample pins of lane k over quarter k of the datapath
set plan [setting REGION_WIDTHS]
if {[llength $plan] != 5} {
    error "REGION_WIDTHS needs five widths (register, datapath, bank column, correlator, timing), not '$plan'"
}
lassign $plan register_plan datapath_plan
set scale [expr {double($core_x1 - $core_x0) / [tcl::mathop::+ {*}$plan]}]
set datapath_x0 [expr {$core_x0 + $register_plan * $scale}]
set lane_width [expr {$datapath_plan * $scale / 4.0}]
set tolerance [expr {2 * $dbu}]
set stray 0
for {set lane 0} {$lane < 4} {incr lane} {
    set left [expr {$datapath_x0 + $lane * $lane_width - $tolerance}]
    set right [expr {$datapath_x0 + ($lane + 1) * $lane_width + $tolerance}]
    foreach {bus width} {in_data 12 out_data 16} {
        for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
            set name "$bus\[$bit\]"
            if {![dict exists $pins $name]} {
                fail "pin $name is not placed"
                continue
            }
            set x [lindex [dict get $pins $name] 1]
            if {$x < $left || $x > $right} {
                fail "pin $name lies outside the quarter of lane $lane"
                incr stray
            }
        }
    }
}
if {!$stray} {
    pass "sample pins of each lane over its own quarter"
}

# Routing layers in the settings and supply pins on the top layer
step "routing layers"
proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        error "not a metal layer: $name"
    }
    return $number
}
foreach variable {SIGNAL_LAYERS CLOCK_LAYERS} {
    lassign [split [setting $variable] -] low high
    if {[layer_number $low] < 1 || [layer_number $high] > 7} {
        fail "$variable [setting $variable] leaves M1 to M7"
    } else {
        pass "$variable [setting $variable] within M1 to M7"
    }
}
if {[lindex [split [setting SIGNAL_LAYERS] -] 1] ne "M7"} {
    fail "signals end at [lindex [split [setting SIGNAL_LAYERS] -] 1], not M7"
}
foreach supply {VDD VSS} {
    if {![regexp "\n\\s+- $supply \\+ NET $supply \[^;\]*LAYER M9" [section $text PINS]]} {
        fail "$supply has no block pin on M9"
    } else {
        pass "$supply block pins on M9"
    }
}
set special [section $text SPECIALNETS]
foreach layer {M8 M9} {
    if {![regexp "\\+ ROUTED $layer|NEW $layer" $special]} {
        fail "no supply straps on $layer"
    }
}

# Scan chains, traced through the nets
step "scan chains"
proc net_of {inst pin} {
    set key "$inst/$pin"
    return [expr {[dict exists $::pin_net $key] ? [dict get $::pin_net $key] : ""}]
}
proc master_of {inst} {
    return [lindex [dict get $::components $inst] 0]
}
proc is_buffer {master} {
    return [regexp {^(BUF|HB[0-9])} $master]
}
proc is_inverter {master} {
    return [regexp {^(INV|CKINV)} $master]
}

# The driver of a net, as {inst pin} or {PIN name}
proc driver_of {net} {
    foreach connection [dict get $::net_pins $net] {
        lassign $connection inst pin
        if {$inst eq "PIN"} {
            if {$pin in $::inputs} {
                return $connection
            }
            continue
        }
        if {$pin in {Y QN Q GCLK}} {
            return $connection
        }
    }
    return ""
}

# The port at the root of a net, through buffers, inverters and clock gates
proc root_port {net} {
    for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        lassign $driver inst pin
        if {$inst eq "PIN"} {
            return $pin
        }
        set master [master_of $inst]
        if {[is_buffer $master] || [is_inverter $master]} {
            set net [net_of $inst A]
        } elseif {[string match ICG* $master]} {
            set net [net_of $inst CLK]
        } else {
            return ""
        }
    }
    return ""
}

# True where a net drives a scan output port, through buffers
proc reaches_scan_out {net} {
    for {set depth 0} {$depth < 8 && $net ne ""} {incr depth} {
        set buffer ""
        foreach connection [dict get $::net_pins $net] {
            lassign $connection inst pin
            if {$inst eq "PIN" && [string match scan_out* $pin]} {
                return 1
            }
            if {$inst ne "PIN" && $pin eq "A" && [is_buffer [master_of $inst]]} {
                set buffer $inst
            }
        }
        if {$buffer eq ""} {
            return 0
        }
        set net [net_of $buffer Y]
    }
    return 0
}

# True where a net drives the named output port, through buffers that placement and hold
# repair add
proc reaches_pin {net name} {
    for {set depth 0} {$depth < 32 && $net ne ""} {incr depth} {
        set buffer ""
        foreach connection [dict get $::net_pins $net] {
            lassign $connection inst pin
            if {$inst eq "PIN" && $pin eq $name} {
                return 1
            }
            if {$inst ne "PIN" && $pin eq "A" && [is_buffer [master_of $inst]]} {
                set buffer $inst
            }
        }
        if {$buffer eq ""} {
            return 0
        }
        set net [net_of $buffer Y]
    }
    return 0
}

# Where a scan signal goes next: flop SI pins and scan output gates, through buffers and
# inverters, each with the number of inverters on the way
proc scan_loads {net} {
    set found {}
    set nets [list [list $net 0]]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach entry $nets {
            lassign $entry net inversions
            foreach connection [dict get $::net_pins $net] {
                lassign $connection inst pin
                if {$inst eq "PIN"} continue
                set master [master_of $inst]
                if {$pin eq "SI" || ([string match AND2* $master] && [reaches_scan_out [net_of $inst Y]])} {
                    lappend found [list $inst $pin $inversions]
                } elseif {$pin eq "A" && [is_buffer $master]} {
                    lappend next [list [net_of $inst Y] $inversions]
                } elseif {$pin eq "A" && [is_inverter $master]} {
                    lappend next [list [net_of $inst Y] [expr {$inversions + 1}]]
                }
            }
        }
        set nets $next
    }
    return $found
}

set inputs {}
foreach statement [split [section $text PINS] ";"] {
    if {[regexp {^\s*-\s+(\S+)\s.*DIRECTION INPUT} $statement -> name]} {
        lappend inputs $name
    }
}

# Clock of every scan flop
set flop_clock {}
dict for {name entry} $components {
    set master [lindex $entry 0]
    if {[string match SDF* $master]} {
        dict set flop_clock $name [root_port [net_of $name CLK]]
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        fail "$name ($master) is no scan flop"
    }
}
puts "  [dict size $flop_clock] scan flops"

# A synchroniser's first stage: its data comes from a register of another clock or an asynchronous pin
proc first_stage {flop} {
    set own [dict get $::flop_clock $flop]
    set nets [list [net_of $flop D]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq ""} continue
            set driver [driver_of $net]
            if {$driver eq ""} continue
            lassign $driver inst pin
            if {$inst eq "PIN"} {
                if {$pin in {core_rst_n reg_rst_n}} {
                    return 1
                }
                continue
            }
            if {[dict exists $::flop_clock $inst]} {
                if {[dict get $::flop_clock $inst] ne $own} {
                    return 1
                }
                continue
            }
            foreach input {A A1 A2 A3 B B1 B2 B3 C C1 C2 D} {
                if {[set input_net [net_of $inst $input]] ne ""} {
                    lappend next $input_net
                }
            }
        }
        set nets $next
    }
    return 0
}

set chains [setting SCAN_CHAINS]
set in_chain {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set wanted [expr {$chain < $chains - 1 ? "core_clk" : "reg_clk"}]
    set net [net_of PIN "scan_in\[$chain\]"]
    if {$net eq ""} {
        fail "scan_in\[$chain\] drives nothing"
        continue
    }
    set length 0
    set last ""
    set clocks {}
    set ended 0
    set inversions 0
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : $last}] ([llength $loads] scan loads)"
            break
        }
        lassign [lindex $loads 0] inst pin extra
        incr inversions $extra
        if {$pin ne "SI"} {
            set ended 1
            break
        }
        if {[dict exists $in_chain $inst]} {
            fail "flop $inst sits in two chains"
            break
        }
        dict set in_chain $inst $chain
        dict set clocks [dict get $flop_clock $inst] 1
        set last $inst
        incr length
        incr inversions
        set net [net_of $inst QN]
    }
    if {!$ended} continue

    # The output gate: test_mode AND the last flop
    lassign [lindex $loads 0] gate pin
    set gate_master [master_of $gate]
    set output [net_of $gate Y]
    set other [net_of $gate [expr {$pin eq "A" ? "B" : "A"}]]
    if {![string match AND2* $gate_master] || [root_port $other] ne "test_mode"} {
        fail "chain $chain ends in $gate ($gate_master), not in an AND with test_mode"
    } elseif {![reaches_pin $output "scan_out\[$chain\]"]} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[dict keys $clocks] ne [list $wanted]} {
        fail "chain $chain holds flops of [dict keys $clocks], not only $wanted"
    }
    if {$last ne "" && [first_stage $last]} {
        fail "chain $chain ends on $last, a synchroniser's first stage"
    }
    puts "  chain $chain: $length flops on [join [dict keys $clocks] ,], $inversions inversions, ends at $last"
}
set unchained [expr {[dict size $flop_clock] - [dict size $in_chain]}]
if {$unchained} {
    fail "$unchained scan flops are in no chain"
} else {
    pass "every scan flop is in one of $chains chains"
}

# Port registers, traced from each sample and register-port pin through at most four
# gates, with their distance from the pin
step "port registers"
proc is_register {master} {
    return [regexp {^(SDF|DFF)} $master]
}
set output_pins {Y CON SN QN Q GCLK}

# Buffers and inverters, which placement and hold repair add, do not count as gates
proc input_registers {pin} {
    set found {}
    set nets [list [list [net_of PIN $pin] 0]]
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach entry $nets {
            lassign $entry net gates
            if {$net eq "" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach connection [dict get $::net_pins $net] {
                lassign $connection inst inst_pin
                if {$inst eq "PIN"} continue
                set master [master_of $inst]
                if {[is_register $master]} {
                    if {$inst_pin eq "D"} {
                        dict set found $inst 1
                    }
                    continue
                }
                set through [expr {[is_buffer $master] || [is_inverter $master] ? $gates : $gates + 1}]
                if {$through > 4} continue
                foreach output $::output_pins {
                    lappend next [list [net_of $inst $output] $through]
                }
            }
        }
        set nets $next
    }
    return [dict keys $found]
}

proc output_registers {pin} {
    set found {}
    set nets [list [list [net_of PIN $pin] 0]]
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach entry $nets {
            lassign $entry net gates
            if {$net eq "" || [dict exists $seen $net]} continue
            dict set seen $net 1
            set driver [driver_of $net]
            if {$driver eq ""} continue
            lassign $driver inst inst_pin
            if {$inst eq "PIN"} continue
            set master [master_of $inst]
            if {[is_register $master]} {
                dict set found $inst 1
                continue
            }
            set through [expr {[is_buffer $master] || [is_inverter $master] ? $gates : $gates + 1}]
            if {$through > 4} continue
            foreach key [dict keys $::pin_net "$inst/*"] {
                set input [lindex [split $key /] end]
                if {$input ni $::output_pins} {
                    lappend next [list [dict get $::pin_net $key] $through]
                }
            }
        }
        set nets $next
    }
    return [dict keys $found]
}

# The register region's east edge, by the plan's widths, and the rows of the register-port
# fence. The strip's fence spans the core's height, the 2:1 die's is a rectangle on the west edge.
set register_x1 [expr {$core_x0 + $register_plan * $scale}]
set outside 0
set fence_y0 $core_y0
set fence_y1 $core_y1
if {[setting PORT_REGION_CLOCK] ne ""} {
    if {[regexp {\n\s*-\s+register_port\s+([^;]*);} [section $text REGIONS] -> fence]} {
        set fence_ys [lmap {-> y} [regexp -all -inline {\(\s*-?\d+\s+(-?\d+)\s*\)} $fence] {set y}]
    }
    if {![info exists fence_ys] || ![llength $fence_ys]} {
        fail "no register_port fence in the layout, though PORT_REGION_CLOCK is [setting PORT_REGION_CLOCK]"
        incr outside
    } else {
        set fence_y0 [tcl::mathfunc::min {*}$fence_ys]
        set fence_y1 [tcl::mathfunc::max {*}$fence_ys]
    }
}
set fence_span [format "y %.2f to %.2f um" [expr {$fence_y0 / double($dbu)}] [expr {$fence_y1 / double($dbu)}]]
set report_file [expr {[info exists ::env(PORT_REPORT)] ? $::env(PORT_REPORT) : "[file rootname $def_file]_port_registers.txt"}]
set report [open $report_file w]
puts $report [format "%-16s %-48s %10s %10s %10s" pin register x_um y_um distance_um]
set groups {
    {register-port reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}
    {sample in_valid in_data* out_valid out_data*}
}
foreach group $groups {
    set title [lindex $group 0]
    set count 0
    set farthest 0.0
    set farthest_name ""
    foreach name [lsort -dictionary [dict keys $pins]] {
        set wanted 0
        foreach pattern [lrange $group 1 end] {
            if {[string match $pattern $name]} {
                set wanted 1
            }
        }
        if {!$wanted} continue
        lassign [dict get $pins $name] layer pin_x pin_y
        set registers [expr {$name in $inputs ? [input_registers $name] : [output_registers $name]}]
        if {![llength $registers]} {
            fail "pin $name reaches no register within four gates"
            continue
        }
        foreach register $registers {
            lassign [dict get $components $register] master x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            puts $report [format "%-16s %-48s %10.2f %10.2f %10.2f" $name [string map {\\ {}} $register] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
            incr count
            if {$distance > $farthest} {
                set farthest $distance
                set farthest_name "$register from $name"
            }
            set right [expr {$x + round([lindex [dict get $sizes $master] 0] * $dbu)}]
            if {$title eq "register-port" && $right > $register_x1} {
                fail [format "register-port register %s lies %.2f um from %s, outside the register region (east edge %.2f um)" \
                    [string map {\\ {}} $register] $distance $name [expr {$register_x1 / double($dbu)}]]
                incr outside
            }
            set top [expr {$y + round([lindex [dict get $sizes $master] 1] * $dbu)}]
            if {$title eq "register-port" && ($y < $fence_y0 || $top > $fence_y1)} {
                fail [format "register-port register %s lies %.2f um from %s, outside the fence's rows (%s)" \
                    [string map {\\ {}} $register] $distance $name $fence_span]
                incr outside
            }
        }
    }
    puts [format "  %s: %d registers, farthest %.2f um (%s)" $title $count $farthest [string map {\\ {}} $farthest_name]]
}
close $report
puts "  distances of every port register: $report_file"
if {!$outside} {
    pass [format "every register-port register within the register region (east edge %.2f um) and the fence's rows (%s)" \
        [expr {$register_x1 / double($dbu)}] $fence_span]
}

# Sample pins: every data bit's port buffer and register within the specification's reach
# of its pin, measured from the pin's centre to the cell's centre, and the valids' buffer
# trees across the lanes
step "sample pins"
set buffer_reach [setting SAMPLE_BUFFER_REACH]
set register_reach [setting SAMPLE_REGISTER_REACH]

proc reach {inst pin_x pin_y} {
    lassign [dict get $::components $inst] master x y
    lassign [dict get $::sizes $master] width height
    set centre_x [expr {$x + $width * $::dbu / 2.0}]
    set centre_y [expr {$y + $height * $::dbu / 2.0}]
    return [expr {(abs($centre_x - $pin_x) + abs($centre_y - $pin_y)) / double($::dbu)}]
}

# The port buffer: the only cell on the pin's net, a buffer that the pin drives or that drives it
proc port_buffer {name} {
    set net [net_of PIN $name]
    if {$net eq ""} {
        return ""
    }
    set cells [lsearch -all -inline -not -index 0 [dict get $::net_pins $net] PIN]
    if {[llength $cells] != 1} {
        return ""
    }
    lassign [lindex $cells 0] inst pin
    if {![is_buffer [master_of $inst]] || ($name in $::inputs) != ($pin eq "A")} {
        return ""
    }
    return $inst
}

proc lane_of {x} {
    return [expr {int(floor(($x - $::datapath_x0) / $::lane_width))}]
}

set sample_file [expr {[info exists ::env(SAMPLE_REPORT)] ? $::env(SAMPLE_REPORT) : "[file rootname $def_file]_sample_pins.txt"}]
set report [open $sample_file w]
puts $report [format "%-14s %-40s %9s %-44s %9s" pin port_buffer reach_um register reach_um]
set far 0
foreach bus {in_data out_data} {
    set widest_buffer 0.0
    set widest_register 0.0
    set farthest ""
    set count 0
    foreach name [lsort -dictionary [dict keys $pins]] {
        if {![string match "$bus\\\[*" $name]} continue
        incr count
        lassign [dict get $pins $name] layer pin_x pin_y
        set buffer [port_buffer $name]
        if {$buffer eq ""} {
            fail "pin $name has no port buffer of its own"
            incr far
            continue
        }
        set buffer_distance [reach $buffer $pin_x $pin_y]
        set registers [expr {$name in $inputs ? [input_registers $name] : [output_registers $name]}]
        if {[llength $registers] != 1} {
            fail "pin $name reaches [llength $registers] registers, not one"
            incr far
            continue
        }
        set register [lindex $registers 0]
        set register_distance [reach $register $pin_x $pin_y]
        puts $report [format "%-14s %-40s %9.2f %-44s %9.2f" $name [string map {\\ {}} $buffer] $buffer_distance \
            [string map {\\ {}} $register] $register_distance]
        if {$buffer_distance > $buffer_reach} {
            fail [format "port buffer %s lies %.2f um from %s, beyond %s um" [string map {\\ {}} $buffer] \
                $buffer_distance $name $buffer_reach]
            incr far
        }
        if {$register_distance > $register_reach} {
            fail [format "register %s lies %.2f um from %s, beyond %s um" [string map {\\ {}} $register] \
                $register_distance $name $register_reach]
            incr far
        }
        set widest_buffer [expr {max($widest_buffer, $buffer_distance)}]
        if {$register_distance > $widest_register} {
            set widest_register $register_distance
            set farthest "[string map {\\ {}} $register] from $name"
        }
    }
    if {!$count} {
        fail "no $bus pins in the layout"
        incr far
    }
    puts [format "  %s: %d pins, port buffers within %.2f um, registers within %.2f um (%s)" \
        $bus $count $widest_buffer $widest_register $farthest]
}

# The valids reach every lane, so they are reported by their trees and held to no reach:
# in_valid's tree from its port buffer to every lane, out_valid's chain back to its register
foreach name {in_valid out_valid} {
    if {![dict exists $pins $name]} {
        fail "pin $name is not placed"
        continue
    }
    lassign [dict get $pins $name] layer pin_x pin_y
    set buffer [port_buffer $name]
    if {$buffer eq ""} {
        fail "pin $name has no port buffer of its own"
        incr far
        continue
    }
    set buffer_distance [reach $buffer $pin_x $pin_y]

    # Walk the tree from the pin through buffers and inverters, and through a gate that is
    # the only load of its net, such as the gate that qualifies in_valid with the reset
    set buffers {}
    set gates 0
    set ends {}
    set nets [list [net_of PIN $name]]
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq "" || [dict exists $seen $net]} continue
            dict set seen $net 1
            set cells {}
            foreach connection [dict get $::net_pins $net] {
                lassign $connection inst pin
                if {$inst eq "PIN" || [dict exists $buffers $inst]} continue
                if {($name in $inputs) != ($pin ni $output_pins)} continue
                lappend cells $inst
            }
            foreach inst $cells {
                set master [master_of $inst]
                set output [expr {$name in $inputs ? "Y" : "A"}]
                if {[is_buffer $master] || [is_inverter $master]} {
                    dict set buffers $inst 1
                    lappend next [net_of $inst $output]
                } elseif {[llength $cells] == 1 && $name in $inputs && ![is_register $master]} {
                    incr gates
                    lappend next [net_of $inst $output]
                } else {
                    dict set ends $inst 1
                }
            }
        }
        set nets $next
    }
    set xs [lmap inst [dict keys $buffers] {expr {[lindex [dict get $components $inst] 1] / double($dbu)}}]
    set end_xs [lmap inst [dict keys $ends] {expr {[lindex [dict get $components $inst] 1] / double($dbu)}}]
    if {![llength $end_xs]} {
        fail "pin $name reaches no cell through its buffers"
        incr far
        continue
    }
    set lanes [lsort -unique -integer [lmap x $end_xs {lane_of [expr {$x * $dbu}]}]]
    set outside [llength [lmap x $end_xs {expr {[lane_of [expr {$x * $dbu}]] ni {0 1 2 3} ? 1 : [continue]}}]]
    set lanes [lmap lane $lanes {expr {$lane in {0 1 2 3} ? $lane : [continue]}}]
    set what [expr {$name in $inputs ? "loads" : "drivers"}]
    puts $report [format "%-14s %-40s %9.2f %d buffers and inverters, %d gates, %d %s" $name \
        [string map {\\ {}} $buffer] $buffer_distance [dict size $buffers] $gates [dict size $ends] $what]
    puts [format "  %s: port buffer %.2f um from the pin, %d buffers and inverters over x = %.1f to %.1f um and %d gates, %d %s over x = %.1f to %.1f um (lanes %s, %d outside the lanes)" \
        $name $buffer_distance [dict size $buffers] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        $gates [dict size $ends] $what [tcl::mathfunc::min {*}$end_xs] [tcl::mathfunc::max {*}$end_xs] \
        [join $lanes ,] $outside]
}
close $report
puts "  port buffers and registers of every sample pin: $sample_file"
if {!$far} {
    pass "every data bit's port buffer within $buffer_reach um and its register within $register_reach um of its pin"
}

puts ""
if {$failures} {
    puts "Floorplan check: $failures misses in $checks checks"
    exit 1
}
puts "Floorplan check: $checks checks passed"
