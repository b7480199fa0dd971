# Second timing ECO, on the first one's routed database and its extraction
# The first ECO sees no wire on the nets that its own repairs make, so a buffer it adds can drive a long net
# blind: in the fifth pass a sg13g2_buf_1 left 2.3 ns of slew at an SRAM's BIST address pin. A round of the same
# kind repeats the fault (its 27 fanout and slew buffers cost 0.77 ns of setup on the register read multiplexer),
# so this one keeps every net's route: it resizes drivers, swaps pins and adds hold buffers beside their loads.
source flow/backend_open.tcl
source flow/route_layers.tcl

foreach corner $::env(CORNERS) {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(RESIDUAL_SPEF)]
}
report_slack eco_residual_before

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

# Repair
remove_fillers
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
global_route -start_incremental

# Slew and capacitance
# Each net over a limit gets a stronger driver: the next size of its cell or, where the cell has no larger
# size, a sg13g2_buf_4 beside it that takes over the loads. Pads' own board pins are judged by sign-off against
# the pad's tables and are left out here, as are the held cells.
# Pins at or within a margin of their limit. The reroute after this round and the antenna diodes that it may
# add change a net's load by a few femtofarads: on the sixth pass a net at 300.04 fF against 300 fF read 302 fF
# at sign-off. So a driver is strengthened from 95% of its limit on, in capacitance and in slew. The report
# lists pins by slack, in fF and ps here for the digits, and must reach a pin outside the margin.
set limit_margin 0.05
proc near_limit {check margin} {
    set units [dict get {max_slew {-time ps ns} max_capacitance {-capacitance fF pF}} $check]
    set_cmd_units [lindex $units 0] [lindex $units 1]
    sta::redirect_string_begin
    report_check_types -$check -max_count 2000
    set text [sta::redirect_string_end]
    set_cmd_units [lindex $units 0] [lindex $units 2]
    set pins {}
    set violated 0
    set outside 0
    foreach line [split $text \n] {
        if {![string match *(VIOLATED)* $line] && ![string match *(MET)* $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+) \((VIOLATED|MET)\)$} $line -> name limit slack state]} {
            error "near_limit: unparsed line '$line'"
        }
        if {$state eq "VIOLATED"} {
            incr violated
        }
        if {$slack < $margin * $limit} {
            lappend pins $name
        } else {
            set outside 1
        }
    }
    if {$violated < [sta::${check}_violation_count]} {
        error "near_limit: $violated $check violations read, [sta::${check}_violation_count] counted"
    }
    if {!$outside} {
        error "near_limit: the $check report ends inside the margin"
    }
    return $pins
}

proc next_size {cell} {
    if {![regexp {^(.*)_([0-9]+)$} $cell -> base size]} {
        return ""
    }
    foreach larger {2 4 8 16} {
        if {$larger > $size && [llength [get_lib_cells -quiet $base\_$larger]]} {
            return $base\_$larger
        }
    }
    return ""
}

# The buffer takes over every load of the driver's net and stands beside the driver, so that the net's wire
# stays where it is behind the buffer.
proc buffer_driver {name inst driver} {
    set box [[sta::sta_to_db_inst $inst] getBBox]
    # insert_buffer puts the buffer in its driver's module and prefixes that module's path to the name given,
    # so the name carries no path (a full one came out as u_core/u_core/..., which read_spef did not find)
    set buffer [regsub -all {[^A-Za-z0-9_]} [lindex [split $name /] end] _]_drive
    insert_buffer -buffer_cell sg13g2_buf_4 \
        -load_pins [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] \
        -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name $buffer -net_name $buffer
    dict set ::buffered $name $buffer
}

proc strengthen_drivers {held} {
    set drivers {}
    foreach name [concat [near_limit max_slew $::limit_margin] [near_limit max_capacitance $::limit_margin]] {
        set pin [get_pins $name]
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set inst [get_cells -of_objects $driver]
            set cell [get_property $inst ref_name]
            if {![string match sg13g2_* $cell] || [string match sg13g2_IOPad* $cell]
                || [lsearch -exact $held [sta::sta_to_db_inst $inst]] >= 0} {
                continue
            }
            dict set drivers [get_full_name $inst] [list $inst $driver $cell]
        }
    }
    set actions 0
    dict for {name entry} $drivers {
        lassign $entry inst driver cell
        if {[dict exists $::buffered $name]} {
            continue
        }
        incr actions
        set larger [next_size $cell]
        if {$larger ne ""} {
            puts "Electrical: $name $cell -> $larger"
            replace_cell $inst $larger
        } else {
            puts "Electrical: $name $cell gets a sg13g2_buf_4"
            buffer_driver $name $inst $driver
        }
    }
    return $actions
}

# A driver that gets a buffer keeps the extracted wire of its old net, where only a stub will be left after
# the reroute, so the same net reads over its limit until then and is not taken again.
set buffered {}
set rounds 0
while {[strengthen_drivers $held] > 0} {
    if {[incr rounds] == 3} {
        # Three rounds take a driver from size 1 to 8; what is left is reported, and sign-off judges it
        puts "Electrical: after 3 rounds, still near or over a limit:"
        puts "  [near_limit max_slew $limit_margin] [near_limit max_capacitance $limit_margin]"
        break
    }
}

# Setup
# Sizes and pin swaps cannot speed up a driver that has no larger size and drives a long wire (fifth pass: a
# sg13g2_nand4_1 took 1.77 ns into 120 fF on the register read multiplexer). Each such driver on a path within
# the setup margin, with over 1 ns of slew at its output, first gets a buffer beside it.
proc slow_drivers {margin held} {
    sta::redirect_string_begin
    report_checks -path_delay max -slack_max $margin -group_path_count 100 -fields {fanout cap slew} -digits 4
    set text [sta::redirect_string_end]
    set drivers {}
    set points 0
    foreach line [split $text \n] {
        if {![regexp {^\s+[0-9]+\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ [v^] (\S+) \((\S+)\)$} $line -> slew pin cell]} {
            continue
        }
        incr points
        if {$slew <= 1.0 || [next_size $cell] ne "" || ![string match sg13g2_* $cell]
            || [string match sg13g2_IOPad* $cell] || [string match *lgcp* $cell]} {
            continue
        }
        set driver [get_pins $pin]
        set inst [get_cells -of_objects $driver]
        if {[lsearch -exact $held [sta::sta_to_db_inst $inst]] < 0} {
            dict set drivers [get_full_name $inst] [list $inst $driver $cell]
        }
    }
    if {$points == 0 && [string match *VIOLATED* $text]} {
        error "slow drivers: no path point read from a report that has violations"
    }
    return $drivers
}

dict for {name entry} [slow_drivers 0.1 $held] {
    lassign $entry inst driver cell
    if {![dict exists $buffered $name]} {
        puts "Setup: $name $cell gets a sg13g2_buf_4"
        buffer_driver $name $inst $driver
    }
}
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [footprint $inst]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
puts "ECO residual: [dict size $touched] nets rerouted"
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
route_again -verbose 1 -output_drc $::env(BACKEND)/5_5_eco_residual_drc.rpt

# Antennas
source flow/antenna_rounds.tcl
repair_antenna_rounds 5_5_eco_residual

# Fill again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BACKEND)/5_5_eco_residual_after.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BACKEND)/5_5_eco_residual_after.spef
}
report_slack eco_residual_after
report_cells eco_residual_after
