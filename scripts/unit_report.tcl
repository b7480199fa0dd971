# Cells and worst slow-corner setup slack of each core unit on a placed database, for run records
source flow/open.tcl
estimate_parasitics -placement

# Synthesis keeps hopt_core as a module and flattens below it. Flops and macros keep their unit's name prefix,
# but the logic cells between them are renamed, so a unit is counted by its registers and macros
set units {u_poh u_trace u_delay_track u_counters u_regs}
set members [dict create]
foreach unit $units {
    dict set members $unit {}
}
foreach cell [get_cells u_core/*] {
    set name [get_full_name $cell]
    foreach unit $units {
        if {[string first "u_core/$unit/" $name] == 0} {
            dict lappend members $unit $cell
        }
    }
}

puts [format "%-16s %10s %10s" unit registers "slack ns"]
foreach unit $units {
    set cells [dict get $members $unit]
    if {![llength $cells]} {
        error "unit $unit has no cells"
    }
    set paths [find_timing_paths -to $cells -path_delay max -corner slow -group_path_count 1]
    if {![llength $paths]} {
        error "unit $unit has no timed endpoint"
    }
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    puts [format "%-16s %10d %10.3f" $unit [llength $cells] $worst]
}
puts [format "%-16s %10d" "all cells" [llength [get_cells *]]]
