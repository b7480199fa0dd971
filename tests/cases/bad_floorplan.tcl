# A placed database spoiled for the floorplan check: a context SRAM turned to R180, a cell moved into a halo, and a row and a cell in a strip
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

# A row and a cell in the strip west of the other two-port SRAM
foreach inst [$block getInsts] {
    if {[string match *u_ctx_sts1* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set strip_top [expr {[[$inst getBBox] yMax] - 3780}]
    }
}
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
odb::dbRow_create $block strip_row $site [$core xMin] $strip_top R0 HORIZONTAL 100 [$site getWidth]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_buf_1"} {
        $inst setLocation [expr {[$core xMin] + 40000}] $strip_top
        break
    }
}

write_db $::env(BAD_DATABASE)
