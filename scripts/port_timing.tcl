# Port slacks of the block or of its timing model

foreach name {PORT_SIDE PORT_CORNER PORT_SDC PORT_NETLIST PORT_REPORT DESIGN_TOP CELL_VT DESIGN_MACROS FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set side $::env(PORT_SIDE)
set corner $::env(PORT_CORNER)
set top $::env(DESIGN_TOP)
if {$side eq "flat"} {
    set inputs [list $::env(PORT_NETLIST) $::env(PORT_SDC) $::env(PORT_SPEF)]
} elseif {$side eq "model"} {
    set inputs [list $::env(PORT_NETLIST) $::env(PORT_SDC) $::env(PORT_LIB) $::env(PORT_LEF)]
} else {
    puts "FAIL: PORT_SIDE is $side, not flat or model"
    exit 1
}
foreach file $inputs {
    if {![file isfile $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}

# Read the corner's cells and memories
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set vt_tags {LVT L RVT R SLVT SL}
foreach vt $::env(CELL_VT) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set candidates [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {![llength $candidates]} {
            puts "FAIL: no $group $vt library at $corner"
            exit 1
        }
        read_liberty [lindex $candidates 0]
    }
}
foreach macro $::env(DESIGN_MACROS) {
    read_liberty $lib_dir/$macro.lib
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# Load the block's netlist with its parasitics, or the wrapper around its model
if {$side eq "flat"} {
    foreach vt $::env(CELL_VT) {
        read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
    }
    foreach macro $::env(DESIGN_MACROS) {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_verilog $::env(PORT_NETLIST)
    link_design $top
    read_spef $::env(PORT_SPEF)
    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        puts "FAIL: unread annotation report: $annotation"
        exit 1
    }
    set nets [llength [get_nets *]]
    puts "Parasitics: $unannotated of $nets nets' drivers without parasitics"

    # Stop where more than one net in a hundred went without parasitics
    if {$unannotated > $nets / 100} {
        puts "FAIL: the SPEF does not cover the netlist"
        exit 1
    }
} else {
    read_liberty $::env(PORT_LIB)
    read_lef $::env(PORT_LEF)
    read_verilog $::env(PORT_NETLIST)
    link_design ${top}_model

    # Skip path groups, which name registers inside the model and change no slack
    rename group_path {}
    proc group_path {args} {}
}

# Count the port budgets from the clock ports' edges. The wrapper has no register pin to
# refer to, so the mean-arrival reference is dropped on both sides.
set ::clock_tree_built 0
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# Write each port's worst setup and hold slack
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set report [open $::env(PORT_REPORT) w]
puts $report "# $side $corner [file tail $::env(PORT_SDC)]"
set timed 0
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
foreach name $ports {
    if {$name in $clock_ports} continue
    set port [get_ports $name]
    set slacks {}
    foreach property {slack_max slack_min} {
        set slack [get_property $port $property]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            lappend slacks [format %.2f $slack]
        } else {
            lappend slacks none
        }
    }
    if {$slacks ne {none none}} {
        incr timed
    }
    puts $report [format "port %s %s setup %s hold %s" $name [get_property $port direction] {*}$slacks]
}
close $report
puts "Ports: [llength $ports], $timed timed, clocks [join $clock_ports {, }], written to $::env(PORT_REPORT)"
