# Timing session of the own checks

foreach name {CHECK_LAYOUT CHECK_CORNER CHECK_SDC CELL_VT DESIGN_MACROS SIGNAL_LAYERS CLOCK_LAYERS FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set layout $::env(CHECK_LAYOUT)
set corner $::env(CHECK_CORNER)
if {![file isfile $layout] || ![file isfile $::env(CHECK_SDC)]} {
    puts "FAIL: $layout or $::env(CHECK_SDC) is missing"
    exit 1
}
if {$corner ni {SS TT FF}} {
    puts "FAIL: corner $corner is none of SS, TT and FF"
    exit 1
}

# Read the corner's libraries. The memories have a typical view only, which serves every corner.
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

# Load the layout
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(CELL_VT) {
        read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
    }
    foreach macro $::env(DESIGN_MACROS) {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_def $layout
}
set block [ord::get_db_block]

# A clock has a tree when its port drives a few buffers rather than the registers
set untreed {}
foreach port {core_clk reg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL: clock port $port is missing or unconnected"
        exit 1
    }
    if {[llength [[$bterm getNet] getITerms]] > 10} {
        lappend untreed $port
    }
}
set ::clock_tree_built [expr {[llength $untreed] == 0}]
read_sdc $::env(CHECK_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Read or extract the routed wires' parasitics, or estimate them from the placement
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$routed && $spef ne ""} {
    if {![file isfile $spef]} {
        puts "FAIL: $spef is missing"
        exit 1
    }
    read_spef $spef
    set parasitics "parasitics of [file tail $spef]"
} elseif {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted from the routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# Stop where more than one net in a hundred went without parasitics
if {$routed} {
    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        puts "FAIL: unread annotation report: $annotation"
        exit 1
    }
    set nets [llength [$block getNets]]
    puts "Parasitics: $unannotated of $nets nets without parasitics"
    if {$unannotated > $nets / 100} {
        puts "FAIL: too many nets without parasitics"
        exit 1
    }
}
puts [format "Timing: %s at %s, %s, clocks %s" [file tail $layout] $corner $parasitics \
    [expr {$::clock_tree_built ? "propagated through the tree" : "ideal (no tree on [join $untreed {, }])"}]]
