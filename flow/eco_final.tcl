# Third timing ECO: the last violations, on the second round's routed database and its own extraction
# The second round judges its repairs on the first round's wires, and its reroute then moves what it touched.
# On the seventh pass sign-off found, after it:
# - a register clock pin at 157 ps against 150 ps at the typical corner, at the far end of a clock net, which
#   no ECO stage looked at, since the bar holds at the typical corner only;
# - eight bit-mask pins of u_poh_accepted at 0.625 ns against 0.595 ns: the second round gave their driver the
#   next size, and its reroute doubled the net's resistance (758 to 1,451 ohm), so the slew at the far end rose;
# - a gate input at 2.5076 ns against 2.5074 ns, read 8% lower on the first round's wires;
# - hold -0.248 ns at the slow corner into a slot's settings register, since the second round had put a buffer
#   behind another slot's clock gate while the gate's net still had its old wire in the extraction, and so
#   brought that slot's registers 0.6 ns earlier without seeing it.
# This round reads the second round's extraction at the three corners that sign-off judges, typical included,
# and changes a few cells: no clock gate or clock-tree buffer gets another size, and every net that it adds is
# short and judged again by sign-off on its own extraction.
set ::env(CORNERS) "slow typ fast"
source flow/backend_open.tcl
source flow/route_layers.tcl

foreach corner $::env(CORNERS) {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(FINAL_SPEF)]
}

# Worst setup and hold at each corner, with the count of missed endpoints
proc report_corners {stage} {
    foreach corner $::env(CORNERS) {
        foreach kind {max min} {
            set paths [find_timing_paths -corner $corner -path_delay $kind -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0.1]
            set worst Inf
            set missed 0
            foreach path $paths {
                set slack [get_property $path slack]
                set worst [expr {min($worst, $slack)}]
                if {$slack < 0} {
                    incr missed
                }
            }
            puts [format "%s: %-5s %-4s %4d endpoints below 0 ns, %4d below 0.1 ns, worst %s" \
                $stage [expr {$kind eq "max" ? "setup" : "hold"}] $corner $missed [llength $paths] \
                [expr {[llength $paths] ? [format "%.3f ns" $worst] : "above 0.1 ns"}]]
        }
    }
}
report_corners eco_final_before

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

# Pins within a margin of their slew or capacitance limit at any corner. Sign-off read up to 8% above this
# stage's view on nets that a reroute passed near, so the margin is 10%. The report lists pins by slack and must
# reach a pin outside the margin.
set limit_margin 0.10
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

proc centre {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set n [llength $pins]
    return [list [ord::dbu_to_microns [expr {round($x / $n)}]] [ord::dbu_to_microns [expr {round($y / $n)}]]]
}

# A buffer that takes over some loads of a net and stands at the centre of the given pins: those loads, or the
# driver; detailed placement moves it to the nearest free site.
set added 0
proc buffer_loads {cell loads why {at {}}} {
    set name eco_final_[incr ::added]
    lassign [centre [expr {[llength $at] ? $at : $loads}]] x y
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] -buffer_name $name -net_name $name
    puts [format "%s: %s at (%.1f, %.1f) takes %d loads, first %s" $why $name $x $y [llength $loads] \
        [get_full_name [lindex $loads 0]]]
}

# Slew and capacitance
# A net whose driver is a clock gate or a clock-tree buffer is left to sign-off: its size sets the latency of a
# whole branch. A net whose pins near the limit are macro inputs gets a buffer beside those pins, since their
# slew comes from the wire's resistance as much as from the driver (the bit-mask net above). Any other net gets
# the next size of its driver, and, where there is none, a buffer beside the driver that drives the wire (a
# buffer beside the loads left a sg13g2_nor3_2 at 2.62 ns into its long wire on a trial of this round).
set drivers {}
set macro_loads {}
foreach name [concat [near_limit max_slew $limit_margin] [near_limit max_capacitance $limit_margin]] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        set inst [get_cells -of_objects $driver]
        set cell [get_property $inst ref_name]
        if {![string match sg13g2_* $cell] || [string match sg13g2_IOPad* $cell]
            || [lsearch -exact $held [sta::sta_to_db_inst $inst]] >= 0} {
            continue
        }
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            puts "Electrical: [get_full_name $pin] on clock net [get_full_name $net] left to sign-off"
            continue
        }
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            dict lappend macro_loads [get_full_name $net] $pin
        } else {
            dict set drivers [get_full_name $inst] [list $inst $cell]
        }
    }
}
dict for {net loads} $macro_loads {
    # Every macro pin of the net on the same macro goes behind the buffer
    set macros {}
    foreach pin $loads {
        dict set macros [get_full_name [get_cells -of_objects $pin]] {}
    }
    set behind {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
        if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
            lappend behind $pin
        }
    }
    buffer_loads sg13g2_buf_8 $behind "Electrical: macro pins of $net"
}
dict for {name entry} $drivers {
    lassign $entry inst cell
    set larger [next_size $cell]
    if {$larger ne ""} {
        puts "Electrical: $name $cell -> $larger"
        replace_cell $inst $larger
    } else {
        set driver [get_pins -of_objects $inst -filter "direction==output"]
        buffer_loads sg13g2_buf_4 [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] \
            "Electrical: loads of $name $cell" $driver
    }
}

# Clock pins
# Sign-off holds every register clock pin to 150 ps at the typical corner. A pin within 10% of that bar sits at
# the far end of its clock net. Every input pin of that net within 50 um of such a pin (the far cluster, with
# its antenna diodes) goes behind one sg13g2_buf_4 at their centre, which delays them by about one buffer. The
# buffer's input (3.7 fF) is lighter than the one clock pin that it takes over (2.9 fF each, 1.1 fF a diode),
# so the long net's far end gets faster and no pin left on it gets slower. A sg13g2_buf_16 (17 fF) in front of
# three such pins took a fourth, 40 um away and at 130 ps before, to 195 ps once routed. The old net keeps
# nearly the wire that the extraction gives it and the new net is a few microns long, so the repairs below see
# about the right latency; the round stops if more than four nets need it, or if a buffer would take more than
# eight pins (the library's fanout limit).
set clock_bar 0.150
set cluster_reach 50.0
set slow_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    sta::redirect_string_begin
    report_slews -corner typ $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        error "clock pins: unparsed slew '$text'"
    }
    if {max($rise, $fall) > (1 - $limit_margin) * $clock_bar} {
        dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
        puts [format "Clock pin: %s %.3f ns at the typical corner" [get_full_name $pin] [expr {max($rise, $fall)}]]
    }
}
if {[dict size $slow_clock_pins] > 4} {
    error "Clock pins: [dict size $slow_clock_pins] clock nets with pins near the bar"
}
proc pin_centre {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
dict for {net pins} $slow_clock_pins {
    if {[lsearch -exact $held [sta::sta_to_db_net [get_nets $net]]] >= 0} {
        error "Clock pins: $net is a trunk net"
    }
    set cluster {}
    foreach load [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
        lassign [pin_centre $load] lx ly
        foreach pin $pins {
            lassign [pin_centre $pin] px py
            if {abs($lx - $px) + abs($ly - $py) <= $cluster_reach} {
                lappend cluster $load
                break
            }
        }
    }
    if {[llength $cluster] > 8} {
        error "Clock pins: $net has [llength $cluster] pins within $cluster_reach um of its slow pins"
    }
    buffer_loads sg13g2_buf_4 $cluster "Clock pin: $net"
}

# Hold at every corner, then setup by sizes and pin swaps only
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp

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

# A net is rerouted where a pin of it moved or changed nets: every net of a new, moved or resized cell, and the
# old and new net of a pin that a buffer took over. The other nets of such a load keep their wires (the second
# round reroutes all of them, clock nets of registers included).
set touched {}
proc touch {name} {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [footprint $inst]
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [lrange $now 0 1]} {
        foreach net [lindex $now 2] {
            if {$net ne ""} {
                touch $net
            }
        }
        continue
    }
    foreach old [lindex [dict get $before $name] 2] new [lindex $now 2] {
        if {$old ne $new} {
            foreach net [list $old $new] {
                if {$net ne ""} {
                    touch $net
                }
            }
        }
    }
}
puts "ECO final: [dict size $touched] nets rerouted"
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
route_again -verbose 1 -output_drc $::env(BACKEND)/5_6_eco_final_drc.rpt

# Antennas
source flow/antenna_rounds.tcl
repair_antenna_rounds 5_6_eco_final

# Fill again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BACKEND)/5_6_eco_final_after.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BACKEND)/5_6_eco_final_after.spef
}
report_corners eco_final_after
# The register clock pins at the typical corner on this round's own extraction, for the log: the worst, and each
# one over the bar (sign-off judges them on its own extraction)
set worst_clock_pin {0 {}}
foreach pin [all_registers -edge_triggered -clock_pins] {
    sta::redirect_string_begin
    report_slews -corner typ $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        error "clock pins: unparsed slew '$text'"
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew > $clock_bar} {
        puts [format "eco_final_after: clock pin %s %.3f ns at the typical corner, over %.3f ns" \
            [get_full_name $pin] $slew $clock_bar]
    }
    if {$slew > [lindex $worst_clock_pin 0]} {
        set worst_clock_pin [list $slew [get_full_name $pin]]
    }
}
puts [format "eco_final_after: worst register clock pin %.3f ns at the typical corner (%s)" {*}$worst_clock_pin]
report_slack eco_final_after
report_cells eco_final_after
