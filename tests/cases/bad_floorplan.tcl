# A placed database spoiled for the floorplan check: a context SRAM turned to R180 and a cell moved into a halo
read_db $::env(DATABASE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match *u_ctx_multi* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set sram $inst
    }
}
$sram setPlacementStatus PLACED
$sram setOrient R180
$sram setPlacementStatus FIRM

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
        set box [$sram getBBox]
        $inst setLocation [expr {[$box xMin] + 20000}] [expr {[$box yMax] + 5000}]
        break
    }
}

write_db $::env(BAD_DATABASE)
