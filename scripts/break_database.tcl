# Broken database for the flow checks

source flow/setup.tcl

# Move the table onto the corrected snapshot
set table [$block findInst u_table.u_ram.u_mem]
set corrected [$block findInst u_snap.u_cor.u_mem]
$table setPlacementStatus PLACED
$table setLocation [[$corrected getBBox] xMin] [[$corrected getBBox] yMin]
$table setPlacementStatus FIRM

# Cut one cell from VDD
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm VDD]
    if {$iterm ne "NULL"} {
        $iterm disconnect
        puts "Broken: [$inst getName]/VDD cut, u_table.u_ram.u_mem moved onto u_snap.u_cor.u_mem"
        break
    }
}
write_db $::env(STAGE_OUTPUT).odb
