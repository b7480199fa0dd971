# Fill cells on the routed database
source flow/backend_open.tcl
source flow/route_layers.tcl

# Antennas
# Only checked here. The timing ECO reroutes every net that it touches and then repairs antennas until its
# check is clean, so rounds here (about 40 minutes) would be repeated there. The parasitics that the ECO repairs
# on therefore lack the diodes and their short wires, about 1 fF each at the pin (225 diodes on some 110 nets
# in the fourth pass), which is small against its 0.1 ns setup margin. Its own extraction afterwards has them.
check_antennas -report_file $::env(BACKEND)/5_3_antennas.rpt

# Fill cells
# Only plain fill cells: the kit's decap cells break M1.b next to routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
