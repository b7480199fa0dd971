# Timing ECO on the routed database, with extracted parasitics for each corner
source flow/backend_open.tcl
source flow/route_layers.tcl

# Parasitics
# They come from an extraction in a session of its own, since extract_parasitics alters the routed wires of the
# session that runs it, and the router then stops on them (DRT-1010). No estimate is made: after an estimate
# from placement, read_spef left the resizer's parasitics inconsistent and the first inserted buffer stopped
# it (EST-0104). Nets that the repairs make or change therefore count their pins' load only, until the
# extraction after the repair.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(ECO_SPEF)]
}
report_slack eco_before

# The clock trunk's wide-rule nets and their buffers stay as they are: the repairs leave clock nets alone, and
# these are routed again whole below.
set held {}
foreach net [wide_rule_nets] {
    lappend held $net
    foreach iterm [$net getITerms] {
        lappend held [$iterm getInst]
    }
}
foreach object $held {
    $object setDoNotTouch 1
}

# Repair
# Fill cells leave first so that new and resized cells find room. Cells that were there keep their place and
# only new or resized ones are legalised; every net whose pins moved or changed is routed again.
remove_fillers
# Each instance's place, master and the net on each pin, to find every net that the repairs touch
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

# Transmit bus hold
# flow/forwarded_clock.tcl and sign-off, one corner at a time, read the transmit ports 12 to 28 ps short of hold
# against tx_clk_out at the fast corner, where a data pad's falling edge is 0.46 ns faster than the clock pad's
# rising one. Repair here cannot see them (flow/backend_open.tcl), so each port gets one delay cell ahead of its
# pad, about 0.17 ns at the fast corner; setup against tx_clk_out had 3 ns to spare at the slow corner.
set core [$block getCoreArea]
set inserted 0
foreach port [get_ports {tx_data[*] tx_spe[*] tx_j1[*]}] {
    set pad {}
    foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
        set pad [$iterm getInst]
    }
    set box [[$pad findITerm c2p] getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins [$pad getName]/c2p] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name [$pad getName]_hold -net_name [$pad getName]_hold
    foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
            lappend held [$iterm getInst]
        }
    }
    incr inserted
}
puts "Transmit bus: $inserted delay cells ahead of the pads"

# Repair starts with slew and capacitance, a tenth inside their limits, since the routes that the repairs change
# are extracted only afterwards (305 fF against 300 at sign-off of the fourth pass). Setup is repaired to a
# margin for what differs between this extraction and sign-off's, and hold last.
repair_electrical -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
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
puts "ECO: [dict size $touched] nets rerouted"
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
route_again -verbose 1 -output_drc $::env(BACKEND)/5_4_eco_drc.rpt

# Antennas
# Every round ends with a check, and the stage stops if a net still breaks a rule after five rounds.
# A net that breaks one again after its repair is routed whole once more, on guides that keep the violating
# layer to the ends of each long run. The router otherwise keeps the old route, because it follows the global
# route's layers, and reaches the new diode over Metal3 or Metal4 from rows away: in the fourth pass
# u_core/_068820_ kept a 179 um Metal2 run to u_core/hold45079/A (329.8 against 200) through three rounds and
# eight diodes.
set antenna_report $::env(BACKEND)/5_4_eco_antennas.rpt
proc antenna_nets {report} {
    file delete $report
    set count [check_antennas -report_file $report]
    set nets {}
    if {[file exists $report]} {
        set file [open $report]
        foreach line [split [read $file] \n] {
            if {[regexp {^Net: (\S+)} $line -> net]} {
                dict set nets $net {}
            }
            regexp {^\s*Layer: (\S+)} $line -> layer
            if {[string match *(VIOLATED)* $line]} {
                dict lappend nets $net $layer
            }
        }
        close $file
    }
    if {($count == 0) != ([dict size $nets] == 0)} {
        error "check_antennas found $count violations, but $report names [dict size $nets] nets"
    }
    return $nets
}

# Guides longer than two gcells on the layer move two layers up, and each end gcell gets the via guides
# from the layer to the one above it.
proc lift_guides {net name} {
    set tech [[ord::get_db] getTech]
    set lower [$tech findLayer $name]
    if {[$lower getType] ne "ROUTING"} {
        return 0
    }
    set middle [$tech findRoutingLayer [expr {[$lower getRoutingLevel] + 1}]]
    set upper [$tech findRoutingLayer [expr {[$lower getRoutingLevel] + 2}]]
    if {$upper eq "NULL" || [$upper getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
        return 0
    }
    set lifted 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set gcell [expr {min($x1 - $x0, $y1 - $y0)}]
        if {[$guide getLayer] ne $lower || [$guide getViaLayer] ne $lower || max($x1 - $x0, $y1 - $y0) <= 2 * $gcell} {
            continue
        }
        if {$x1 - $x0 > $y1 - $y0} {
            set ends [list [list $x0 $y0 [expr {$x0 + $gcell}] $y1] [list [expr {$x1 - $gcell}] $y0 $x1 $y1]]
        } else {
            set ends [list [list $x0 $y0 $x1 [expr {$y0 + $gcell}]] [list $x0 [expr {$y1 - $gcell}] $x1 $y1]]
        }
        odb::dbGuide_destroy $guide
        odb::dbGuide_create $net $upper $upper [odb::new_Rect $x0 $y0 $x1 $y1] 0
        foreach end $ends {
            odb::dbGuide_create $net $lower $middle [odb::new_Rect {*}$end] 0
            odb::dbGuide_create $net $middle $upper [odb::new_Rect {*}$end] 0
        }
        incr lifted
    }
    return $lifted
}

set failing [antenna_nets $antenna_report]
puts "Antennas after the reroute: [dict size $failing] nets"
set repaired {}
for {set round 1} {$round <= 5 && [dict size $failing]} {incr round} {
    set again [dict filter $failing script {name layers} {expr {$name in $repaired}}]
    puts "Antenna round $round: [dict size $failing] nets, [dict size $again] of them repaired before"
    if {[dict size $again]} {
        repair_antennas $::env(ANTENNA_CELL) -ratio_margin 30 -allow_congestion
    } else {
        repair_antennas $::env(ANTENNA_CELL) -ratio_margin 30
    }
    dict for {name layers} $again {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "$antenna_report names $name, which is not a net of the block"
        }
        set lifted 0
        foreach layer [lsort -unique $layers] {
            incr lifted [lift_guides $net $layer]
        }
        puts "Antenna round $round: $name over the ratio on [join [lsort -unique $layers]], $lifted guides lifted"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_again -verbose 1 -output_drc $::env(BACKEND)/5_4_eco_drc.rpt
    lappend repaired {*}[dict keys $failing]
    set failing [antenna_nets $antenna_report]
}
if {[dict size $failing]} {
    write_db $::env(BACKEND)/5_4_eco_antennas.odb
    error "ECO: [dict size $failing] nets break an antenna rule after [expr {$round - 1}] rounds\
        ([join [dict keys $failing]]), see $antenna_report and 5_4_eco_antennas.odb"
}

# Fill again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BACKEND)/5_4_eco_after.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BACKEND)/5_4_eco_after.spef
}
report_slack eco_after
report_cells eco_after
