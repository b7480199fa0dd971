# Tie cells, electrical repair, sizing and legal placement, then timing at the slow corner
source flow/open.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Tie cells
# Synthesis left one tie cell for every constant of the core; each load gets its own nearby.
foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# Electrical repair
estimate_parasitics -placement
repair_electrical

# Setup repair by sizing
# Only upsizing and pin swaps run here, so the slack that remains is the logic's own. Buffering waits for the clock tree.
repair_timing -setup -sequence "sizeup,swap" -skip_last_gasp

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
foreach group {clk rx_clk tx_clk tx_clk_out {{path delay}} asynchronous} {
    set paths [find_timing_paths -path_group $group -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set worst Inf
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + min(0.0, $slack)}]
    }
    puts [format "Timing: %-12s worst slack %7.3f ns  TNS %9.3f ns  %d endpoints" [join $group] $worst $total [llength $paths]]
}
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -corner fast -path_delay min -group_path_count 1 -format end

write_db $::env(STAGE_OUTPUT)
