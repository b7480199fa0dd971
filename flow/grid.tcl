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
# The TopMetal1 straps are 5 um wide at a 40 um pitch for each net, not 10 um at 80 um: with a via stack to the
# Metal1 follow-pins every 80 um, the follow-pins of the middle band's busiest rows carried up to 148.6% of half
# the LEF's DC limit at 1.25 times the workload (runs/signoff.rst). Half the distance between feeds halves
# that current, with the same TopMetal1 area and the same share of Metal2 to Metal5 under the via stacks.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 20 -spacings 5 -core_offsets 7.5 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5 -pitch 40 -spacing 15 -offset 10 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 10 -pitch 150 -spacing 65 -offset 30 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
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

pdngen

write_db $::env(STAGE_OUTPUT)
