# Liberty for each corner, the previous stage's database and the flow's constraints
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Constraints
# While they are read, each pattern of a query must match something, so that no constraint is dropped without notice.
set queries {get_cells get_pins get_ports get_nets get_clocks}
foreach query $queries {
    rename $query lenient_$query
    proc $query {args} [format {
        set patterns [lindex $args end]
        set options [lrange $args 0 end-1]
        if {[llength $args] && ![string match -* $patterns] && "-of_objects" ni $options && "-filter" ni $options} {
            foreach pattern $patterns {
                if {![llength [lenient_%1$s {*}$options $pattern]]} {
                    error "%1$s $pattern matches nothing"
                }
            }
        }
        return [lenient_%1$s {*}$args]
    } $query]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
    rename $query {}
    rename lenient_$query $query
}

source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl

# Electrical repair
# Both modes hold test_mode by case analysis, and the repair leaves a constant net alone, so the pad's 25 loads
# across the die had 1.43 ns of slew at the pad pin. The case is lifted while the repair runs.
proc repair_electrical {args} {
    unset_case_analysis [get_ports test_mode]
    repair_design {*}$args
    set_case_analysis 0 [get_ports test_mode]
}
