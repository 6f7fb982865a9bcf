# Scan chain stitching

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# True where the data pin sees a register of another clock, or a port, within a few gates
proc is_first_stage {flop domain domains} {
    set nets [list [[$flop findITerm D] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} {
                return 1
            }
            set driver [net_driver $net]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[dict exists $domains [$inst getName]]} {
                if {[dict get $domains [$inst getName]] ne $domain} {
                    return 1
                }
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend next [$input getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Order a band of flops west to east along its lower half and back along its upper half
proc snake {flops} {
    set by_y [lsort -real -index 2 $flops]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -real -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
    return [concat $lower $upper]
}

# Sort the scan flops by clock
set domains {}
set by_clock {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    dict set domains [$inst getName] $source
    lassign [$inst getLocation] x y
    dict lappend by_clock $source [list $inst $x $y]
}
dict for {source flops} $by_clock {
    puts "Scan: [llength $flops] flops on $source"
}
foreach source [dict keys $by_clock] {
    if {$source ni {core_clk reg_clk}} {
        error "scan flops clocked from '$source', which no chain takes"
    }
}

# Cut the core_clk flops into bands by height, one chain a band, and reg_clk into the last chain
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set core_flops [lsort -real -index 2 [dict get $by_clock core_clk]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [snake [lrange $core_flops $first $last]]
}
lappend chains [snake [dict get $by_clock reg_clk]]

set test_mode [port_net $block test_mode]
set gate_master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
set report [open $::env(SCAN_REPORT) w]
puts $report "# Scan chains written by the layout flow: chain, position, flop, clock"
puts $report "# Each flop drives the next one from QN, so the chain inverts; buffers that placement adds may add inversions."

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lmap entry [lindex $chains $chain] {lindex $entry 0}]

    # Put falling-edge flops first, so that every hop takes one clock
    set falling {}
    set rising {}
    foreach flop $flops {
        if {[string match SDFL* [[$flop getMaster] getName]]} {
            lappend falling $flop
        } else {
            lappend rising $flop
        }
    }
    set flops [concat $falling $rising]

    # End the chain on a flop that is no synchroniser's first stage
    set domain [dict get $domains [[lindex $flops end] getName]]
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![is_first_stage [lindex $flops $index] $domain $domains]} break
    }
    if {$index < 0} {
        error "chain $chain has no flop that may end it"
    }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

    # Join scan_in, the flops and the output gate
    set previous [port_net $block "scan_in\[$chain\]"]
    set position 0
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [output_net $block $flop]
        puts $report "$chain $position [$flop getName] $domain"
        incr position
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        $port disconnect
        set tie [net_driver $old_net]
        if {$tie ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
            odb::dbInst_destroy [$tie getInst]
            odb::dbNet_destroy $old_net
        }
    }
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $out_net
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $test_mode
    [$gate findITerm B] connect $previous
    [$gate findITerm Y] connect $out_net
    puts [format "Scan: chain %d, %d flops on %s, ends at %s" $chain [llength $flops] $domain [[lindex $flops end] getName]]
}
close $report
global_connect
