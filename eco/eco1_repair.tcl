# Timing repair after ECO 1, on the ECO's own extraction at the slow, typical and fast corners
# Hold is repaired at every corner and setup by sizes and pin swaps, as in the flow's last ECO round, but only
# where an endpoint misses. A driver of an ECO net within 10% of its slew or capacitance limit gets the next size.
source eco/eco1_timing.tcl

report_corners eco1_before
report_electrical eco1_before
report_plm eco1_before

proc footprint {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [$inst getLocation] [[$inst getMaster] getName] $pins]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [footprint $inst]
}

# The clock trunk and the transmit pads' delay cells stay as they are
set held {}
foreach net [wide_rule_nets] {
    lappend held $net
    foreach iterm [$net getITerms] {
        lappend held [$iterm getInst]
    }
}
foreach inst [$block getInsts] {
    if {[string match u_pad_tx_*_hold [$inst getName]]} {
        lappend held $inst
    }
}
foreach object $held {
    $object setDoNotTouch 1
}

remove_fillers
global_route -start_incremental

# Drivers of the ECO's nets
# The report of each net lists its pins with limit, value and slack at the worst corner.
set limit_margin 0.10
set eco_nets {}
foreach inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set eco_nets [$net getName] {}
            }
        }
    }
}
set near {}
dict for {name unused} $eco_nets {
    foreach check {max_slew max_capacitance} {
        sta::redirect_string_begin
        report_check_types -$check -net [get_nets $name] -max_count 100
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {![regexp {\((VIOLATED|MET)\)$} $line]} {
                continue
            }
            if {![regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+) \((VIOLATED|MET)\)$} $line -> pin limit slack]} {
                error "Electrical: unparsed line '$line'"
            }
            puts "Electrical: $check $line"
            if {$slack < $limit_margin * $limit} {
                set driver [get_pins -of_objects [get_nets $name] -filter "direction==output"]
                dict set near [get_full_name [get_cells -of_objects $driver]] $check
            }
        }
    }
}
dict for {name check} $near {
    set inst [get_cells $name]
    set cell [get_property $inst ref_name]
    set larger ""
    if {[regexp {^(.*)_([0-9]+)$} $cell -> base size]} {
        foreach next {2 4 8 16} {
            if {$next > $size && $larger eq "" && [llength [get_lib_cells -quiet ${base}_$next]]} {
                set larger ${base}_$next
            }
        }
    }
    if {$larger eq "" || [lsearch -exact $held [sta::sta_to_db_inst $inst]] >= 0} {
        error "Electrical: $name $cell is within the margin of its $check limit and cannot take a larger size"
    }
    puts "Electrical: $name $cell -> $larger for $check"
    replace_cell $inst $larger
}

# Hold at every corner, then setup by sizes and pin swaps, wherever an endpoint misses
repair_timing -hold -hold_margin 0
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]
        && [lindex [dict get $before [$inst getName]] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach object $held {
    $object setDoNotTouch 0
}

# Nets of new, moved or resized cells, and both nets of a pin that changed nets
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [footprint $inst]
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [lrange $now 0 1]} {
        set nets [lindex $now 2]
    } else {
        set nets {}
        foreach old [lindex [dict get $before $name] 2] new [lindex $now 2] {
            if {$old ne $new} {
                lappend nets $old $new
            }
        }
    }
    foreach name $nets {
        set net [$block findNet $name]
        if {$name ne "" && $net ne "NULL" && ![$net isSpecial]} {
            dict set touched $name $net
        }
    }
}
puts "ECO 1 repair: [dict size $touched] nets rerouted"
if {[dict size $touched]} {
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -verbose 1 -output_drc $::env(BACKEND)/eco1_repair_drc.rpt
    source flow/antenna_rounds.tcl
    repair_antenna_rounds eco1_repair
} else {
    global_route -end_incremental
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(STAGE_OUTPUT)
