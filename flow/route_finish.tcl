# Antenna repair and fill cells on the routed database
source flow/backend_open.tcl
source flow/route_layers.tcl

set route_options [list -verbose 1 -output_drc $::env(BACKEND)/5_3_route_drc.rpt]

# Antennas
# Each repair reroutes the changed nets, so it runs until the router's check is clean or three rounds have passed.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin 30
    route_again {*}$route_options
}
check_antennas -report_file $::env(BACKEND)/5_3_antennas.rpt

# Fill cells
# Only plain fill cells: the kit's decap cells break M1.b next to routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
