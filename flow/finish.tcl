# Final database, DEF and netlist of the routed layout, then its timing on extracted parasitics
source flow/backend_open.tcl

# Ports
# Signals keep to Metal5 and below, so each signal port lies on its pad cell's pad pin at Metal5, at the cell's
# outer edge under the bond pad, and not on the bond pad's TopMetal2. Supply ports stay on the bond pads.
source flow/pad_ports.tcl

# Views
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT)
write_def $::env(BACKEND)/6_final.def
write_verilog $::env(BACKEND)/6_final.v

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BACKEND)/6_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BACKEND)/6_final.spef
}

# Figures
report_slack final
report_cells final
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
