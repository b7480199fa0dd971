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
# Stacks as wide as the strap put a pad on Metal2 to Metal5 at every row and took a quarter of the vertical
# tracks; two cuts leave a pad 0.7 um wide on Metal2 to Metal4.
# A follow-pin carries the current of its cells to the nearest stack, and where the clock tree puts a few
# sg13g2_buf_16 side by side that is far more than the average row's. With each net's straps 80 um apart, six
# such buffers above u_ctx_sts1 sent 0.226 mA at 1.25 times the workload into one stack, 102.6% of half the LEF
# limit (fifth pass), and on the fourth pass six beside u_poh_accepted sent 194 uA along a row end. Straps half
# as wide and half as far apart keep the TopMetal1 area and halve the distance from any cell to a stack.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 20 -spacings 5 -core_offsets 7.5 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5 -pitch 40 -spacing 15 -offset 20 -extend_to_core_ring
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

write_db $::env(STAGE_OUTPUT)
