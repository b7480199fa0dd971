# Timing repair on the global routes, detailed route, antenna repair and fill cells
source flow/backend_open.tcl
source flow/route_layers.tcl

# Timing repair
# Legalising the first repair's buffers reroutes their neighbours, and the gated slot-map clocks then arrived up to
# 0.8 ns late (setup -0.80 ns, hold -0.48 ns), so a second round runs on the new routes before detailed routing.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0
for {set pass 1} {$pass <= 2} {incr pass} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    if {[sta::worst_slack -min] >= 0.0} {
        break
    }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack route_repaired
report_cells route_repaired

# Route
set route_options [list -verbose 1 -output_drc $::env(BACKEND)/5_2_route_drc.rpt -drc_report_iter_step 10]
detailed_route {*}$route_options

# Antennas
# Each repair reroutes the changed nets, so it runs until the router's check is clean or three rounds have passed.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin 30
    detailed_route {*}$route_options
}
check_antennas -report_file $::env(BACKEND)/5_2_antennas.rpt

# Fill cells
# Only plain fill cells: the kit's decap cells break M1.b next to routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
