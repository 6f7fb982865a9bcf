# Scan flop swap

# The scan twin has two more pins, so each flop is rebuilt under its own name.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QNx[0-9]_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge drive vt
    set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
}

# Stop on any register that did not become a scan flop
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![regexp {^(SDF|ICG)} [$master getName]] && ![$master isBlock]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain]} {
    error "registers without a scan twin: [lrange $plain 0 9]"
}
puts "Scan: [llength $flops] flops swapped to scan flops"
