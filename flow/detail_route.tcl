# Timing repair on the global routes, then detailed route
source flow/backend_open.tcl
source flow/route_layers.tcl

# Timing repair
# Legalising the first repair's buffers reroutes their neighbours, and the gated slot-map clocks then arrived up to
# 0.8 ns late (setup -0.80 ns, hold -0.48 ns), so a second round runs on the new routes before detailed routing.
estimate_parasitics -global_routing
repair_electrical -slew_margin 10 -cap_margin 10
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
set route_options [list -verbose 1 -output_drc $::env(BACKEND)/5_2_route_drc.rpt -drc_report_iter_step 1]
detailed_route {*}$route_options

write_db $::env(STAGE_OUTPUT)
