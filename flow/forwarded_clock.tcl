# Transmit bus against tx_clk_out, with a single corner loaded as sign-off reads it
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

# Parasitics
# The final database has its SPEF beside it; earlier ones are estimated from placement.
if {[file exists $::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}

set corner [lindex $::env(CORNERS) 0]
set kind [expr {$corner eq "fast" ? "min" : "max"}]
set paths [find_timing_paths -path_group tx_clk_out -path_delay $kind -group_path_count 1000 -endpoint_path_count 1]
set worst Inf
foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
}
puts [format "forwarded clock: %s %s worst %.3f ns over %d ports" $corner [expr {$kind eq "max" ? "setup" : "hold"}] $worst [llength $paths]]
report_checks -path_group tx_clk_out -path_delay $kind -format full_clock_expanded -digits 3
