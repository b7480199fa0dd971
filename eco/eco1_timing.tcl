# Timing of a routed database at the slow, typical and fast corners, each on its own copy of one extraction
set ::env(CORNERS) "slow typ fast"
source flow/backend_open.tcl
source flow/route_layers.tcl

foreach corner $::env(CORNERS) {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(ECO1_SPEF)]
}

# Worst setup and hold at each corner, with the endpoints below 0 and below 0.1 ns
proc report_corners {stage} {
    foreach corner $::env(CORNERS) {
        foreach kind {max min} {
            set paths [find_timing_paths -corner $corner -path_delay $kind -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0.1]
            set missed 0
            foreach path $paths {
                if {[get_property $path slack] < 0} {
                    incr missed
                }
            }
            set worst Inf
            foreach path [find_timing_paths -corner $corner -path_delay $kind] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
            puts [format "%s: %-5s %-4s %4d endpoints below 0 ns, %4d below 0.1 ns, worst %.3f ns" \
                $stage [expr {$kind eq "max" ? "setup" : "hold"}] $corner $missed [llength $paths] $worst]
        }
    }
}

# Slew and capacitance misses over the whole chip at every corner
# Counting fanout misses here stops OpenROAD with a segmentation fault in CheckFanouts; sign-off counts them.
proc report_electrical {stage} {
    puts "$stage: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}

# Setup and hold through the PLM term, the path that the ECO changed
proc report_plm {stage} {
    set registers [get_cells u_core/u_poh/g_path*.plm_flag*]
    foreach corner $::env(CORNERS) {
        foreach kind {max min} {
            set path [find_timing_paths -corner $corner -path_delay $kind -to [get_pins -of_objects $registers -filter "name==D"]]
            puts [format "%s: PLM term %-5s %-4s slack %.3f ns" $stage [expr {$kind eq "max" ? "setup" : "hold"}] \
                $corner [get_property $path slack]]
        }
    }
}
