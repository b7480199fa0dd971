# Power grid: TopMetal core ring fed by the core supply pads, TopMetal straps, Metal1 follow-pins and a Metal5 grid over each SRAM
source flow/open.tcl

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Supply enters at mid-length and flows north and south, so the vertical TopMetal1 straps carry it; TopMetal2 spreads it across the core.
# The follow-pins take supply only from the straps' via stacks and stop at the core's edge. Joined to the core
# ring, the follow-pins beside the supply pads ran in parallel with TopMetal2 from the ring to the first straps,
# and carried up to 148.6% of half the LEF's DC limit at 1.25 times the workload (runs/em_follow_pins.rst).
# A stack feeds the cells along 80 um of one follow-pin, some 10 uA, so two cuts on each via level are ample.
# Stacks as wide as the strap put a pad on Metal2 to Metal5 at every row and took a quarter of the vertical
# tracks; two cuts leave a pad 0.7 um wide on Metal2 to Metal4.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 20 -spacings 5 -core_offsets 7.5 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 10 -pitch 80 -spacing 30 -offset 20 -extend_to_core_ring

# Straps at the cut rows
# Rows beside a single-port SRAM stop at its halo, and the regular straps can leave a follow-pin's end up to
# 70 um beyond its last stack (the VSS ends on the west side and the VDD ends on the east on the fourth pass).
# There six clock buffers beside u_poh_accepted sent 194 uA along one end, 110.4% of half the LEF limit at 1.25
# times the workload. One more strap of that net, 10 um inside each row end, feeds the ends from both sides.
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set row_ends {}
set row_starts {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    if {$right < $core_right - 1} {
        lappend row_ends $right
    }
    if {$left > $core_left + 1} {
        lappend row_starts $left
    }
}
set added {}
foreach right [lsort -unique -real $row_ends] {
    add_pdn_stripe -grid core_grid -layer TopMetal1 -width 10 -pitch 80 -offset [expr {$right - 10 - $core_left}] \
        -number_of_straps 1 -nets VSS -extend_to_core_ring
    lappend added VSS [expr {$right - 10}]
}
foreach left [lsort -unique -real $row_starts] {
    add_pdn_stripe -grid core_grid -layer TopMetal1 -width 10 -pitch 80 -offset [expr {$left + 10 - $core_left}] \
        -number_of_straps 1 -nets VDD -extend_to_core_ring
    lappend added VDD [expr {$left + 10}]
}
puts "Straps at the cut rows: VSS at row ends [lsort -unique -real $row_ends], VDD at row starts [lsort -unique -real $row_starts]"

add_pdn_stripe -grid core_grid -layer TopMetal2 -width 10 -pitch 150 -spacing 65 -offset 30 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5 stripes cross them and reach TopMetal1, and Metal5 carries supply nowhere else.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram_grid -macro -cells [lsort -unique $srams] -voltage_domains CORE -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 4 -pitch 20 -spacing 6 -offset 4
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Ring joins
# pdngen joins the core ring to every pad with a core supply pin and cuts back each TopMetal2 strap that meets a
# join of the other net: on the second pass 20 of the 28 VDD straps stopped short of the west ring, and the
# nearest one that reached it lay 950 um from a VDD pad. Only the eight core supply pads need joins, since the
# other pads take core supply along the pad ring's own rails. Their supply pins are taken off the nets while
# the grid is built, and put back after.
set held {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [$master getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] in {VDD VSS}} {
            lappend held $iterm $net
            $iterm disconnect
        }
    }
}
pdngen
foreach {iterm net} $held {
    $iterm connect $net
}
puts "Ring joins: [expr {[llength $held] / 2}] supply pins of other pads held off the grid while it was built"

# Added straps drawn and clear of the other net
# Their place follows the floorplan, not the strap pitch, so a moved SRAM could bring one onto a strap of the
# other net.
set top [[ord::get_db_tech] findLayer TopMetal1]
set clearance [$top getSpacing]
foreach {name centre} $added {
    set low [ord::microns_to_dbu [expr {$centre - 5}]]
    set high [ord::microns_to_dbu [expr {$centre + 5}]]
    set drawn 0
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $top || [$box yMax] - [$box yMin] < [ord::microns_to_dbu 100]} {
                    continue
                }
                if {[$net getName] eq $name && abs([$box xMin] - $low) < 10 && abs([$box xMax] - $high) < 10} {
                    set drawn 1
                } elseif {[$net getName] ne $name && [$box xMin] < $high + $clearance && [$box xMax] > $low - $clearance} {
                    error "added $name strap at x = $centre um comes within [ord::dbu_to_microns $clearance] um of a [$net getName] strap"
                }
            }
        }
    }
    if {!$drawn} {
        error "added $name strap at x = $centre um was not drawn"
    }
}

write_db $::env(STAGE_OUTPUT)
