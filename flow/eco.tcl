# Timing ECO on the routed database: repair on extracted parasitics, then reroute only what changed
source flow/backend_open.tcl
source flow/route_layers.tcl

# Parasitics of the routed database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack eco_before

# Repair
# Fill cells come out first so that new and resized cells find room, and go back after routing.
remove_fillers
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}
global_route -start_incremental
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# Nets of new, resized or moved cells lose their wires, so the router takes them up again
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr changed
        }
    }
}
puts "ECO: wires removed from $changed nets"
global_route -end_incremental

# Route
detailed_route -verbose 1 -output_drc $::env(BACKEND)/5_3_eco_drc.rpt
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin 30
    detailed_route -verbose 1 -output_drc $::env(BACKEND)/5_3_eco_drc.rpt
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
