# Global route, timing repair on its parasitics and antenna repair
source flow/backend_open.tcl
source flow/route_layers.tcl

# Route
# The router drops a clock trunk's wide rule when it cannot resolve congestion, so the rules are checked after it.
set wide_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend wide_nets $net
    }
}
# The third pass's placement left 46 overflows after 30 congestion iterations, all in gcells over the edges of
# u_ctx_sts1, on nets that cross that SRAM north to south; more iterations let the router take them round it.
set stack_columns [block_stack_columns]
global_route -congestion_iterations 60 -congestion_report_file $::env(BACKEND)/congestion.rpt -verbose
foreach net $wide_nets {
    if {[$net getNonDefaultRule] eq "NULL"} {
        error "global routing dropped the wide rule of clock net [$net getName]"
    }
}
puts "Clock trunk: [llength $wide_nets] nets keep twice the width and spacing"
estimate_parasitics -global_routing
report_slack route_before_repair

# Electrical and timing repair
# Slew and capacitance keep a tenth of their limits in hand for what detailed routing adds to the global routes.
repair_electrical -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0
for {set pass 1} {$pass <= 4} {incr pass} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    if {[sta::worst_slack -min] >= 0.0} {
        break
    }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BACKEND)/congestion_repair.rpt

# Antennas
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas

# Figures
estimate_parasitics -global_routing
report_slack route
report_cells route
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -corner fast -path_delay min -group_path_count 5 -format end

clear_stack_columns $stack_columns
write_db $::env(STAGE_OUTPUT)
