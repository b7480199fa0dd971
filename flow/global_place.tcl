# Global placement, once the constraints and supplies have passed their checks
source flow/open.tcl

source flow/checks.tcl
check_constraints
check_supplies

# MISO registers
# The tree puts the MISO data and enable registers beside the clock root, between the clk and spi_miso pads, on
# the root's short branch for the pin's timing (flow/cts.tcl). They go there before placement, so that the logic
# in front of them and their scan neighbours are placed near them. Placed where the rest of the SPI block left
# them, and moved after, their data came 1,250 um from that block (setup -1.6 ns at the slow corner after the
# tree, with the fitted wire parasitics), and their scan neighbour missed hold by 1.5 ns, which repair did not mend.
proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set miso_x [expr {([pin_x [[$block findInst u_pad_clk] findITerm p2c]] + [pin_x [[$block findInst u_pad_spi_miso] findITerm c2p]]) / 2
    + [ord::microns_to_dbu 16]}]
set miso_y [expr {[$core yMax] - [ord::microns_to_dbu 10]}]
set miso_regs {}
foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {[lindex $origin 1] <= $miso_y && [lindex $origin 1] > $miso_y - [[$row getSite] getHeight]} {
        set miso_y [lindex $origin 1]
    }
}
foreach cell [get_cells {u_core/u_spi/miso_reg* u_core/u_spi/miso_en_reg*}] {
    set inst [sta::sta_to_db_inst $cell]
    set miso_x [expr {$miso_x - ($miso_x - [$core xMin]) % $site_width}]
    $inst setLocation $miso_x $miso_y
    $inst setPlacementStatus FIRM
    lappend miso_regs $inst
    set miso_x [expr {$miso_x + [[$inst getMaster] getWidth]}]
}

# Placement
# The cells fill about a third of the free rows. A target density of 0.6 keeps related logic together instead of spreading it over the core.
set_dont_use $::env(DONT_USE_CELLS)
global_placement -density 0.6 -timing_driven -routability_driven
foreach inst $miso_regs {
    $inst setPlacementStatus PLACED
}

write_db $::env(STAGE_OUTPUT)
