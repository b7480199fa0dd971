# Stage figures of the back end, printed as lines that begin with the stage's name

# Worst and total slack of each path group, setup at the slow corner and hold at the fast one
proc report_slack {stage} {
    foreach {corner kind} {slow max fast min} {
        set worst_all Inf
        set total_all 0.0
        foreach group {clk rx_clk tx_clk tx_clk_out {{path delay}} asynchronous} {
            set paths [find_timing_paths -path_group $group -corner $corner -path_delay $kind \
                -group_path_count 100000 -endpoint_path_count 1]
            set worst Inf
            set total 0.0
            foreach path $paths {
                set slack [get_property $path slack]
                set worst [expr {min($worst, $slack)}]
                set total [expr {$total + min(0.0, $slack)}]
            }
            set worst_all [expr {min($worst_all, $worst)}]
            set total_all [expr {$total_all + $total}]
            puts [format "%s: %-5s %-4s %-12s worst %7.3f ns  total %9.3f ns  %6d endpoints" \
                $stage [expr {$kind eq "max" ? "setup" : "hold"}] $corner [join $group] $worst $total [llength $paths]]
        }
        puts [format "%s: %-5s %-4s %-12s worst %7.3f ns  total %9.3f ns" \
            $stage [expr {$kind eq "max" ? "setup" : "hold"}] $corner all $worst_all $total_all]
    }
}

# Cell area without fill, and the clock arrivals at the registers of each clock at the slow corner
proc report_cells {stage} {
    set area 0.0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] && ![string match sg13g2_fill_* [$master getName]]} {
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
            incr cells
        }
    }
    puts [format "%s: cells %d, cell area %.0f um2" $stage $cells $area]
    foreach clock {clk rx_clk tx_clk} {
        set arrivals {}
        foreach register [all_registers -clock $clock -edge_triggered -clock_pins] {
            lappend arrivals [get_property $register arrival_max_rise]
        }
        set arrivals [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "%s: %-6s clock arrival at %5d registers, slow corner: %.3f to %.3f ns, mean %.3f ns" \
            $stage $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean]
    }
}
