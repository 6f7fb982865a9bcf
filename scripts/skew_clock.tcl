# Late clock on a port register

source [file dirname [info script]]/timing_setup.tcl

# Find the register that samples in_data[0]
set victim ""
foreach endpoint [get_fanout -from [get_ports {in_data[0]}] -endpoints_only] {
    if {![get_property $endpoint is_port]} {
        set victim [$block findInst [get_full_name [get_property $endpoint instance]]]
        break
    }
}
if {$victim eq "" || $victim eq "NULL"} {
    puts "FAIL: no register behind in_data\[0\]"
    exit 1
}

# Put three buffers in front of its clock pin, stacked on the register
set clock_pin [$victim findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$victim getLocation] x y
for {set stage 0} {$stage < 3} {incr stage} {
    set buffer [odb::dbInst_create $block $master "skew_delay_$stage"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "skew_delay_net_$stage"]
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "Fault: three buffers in front of [$victim getName]/CLK"
write_db $::env(FAULT_OUTPUT)
