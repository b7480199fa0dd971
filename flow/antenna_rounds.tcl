# Antenna repair in rounds after a timing ECO
# Every round ends with a check, and the stage stops if a net still breaks a rule after five rounds.
# A net that breaks one again after its repair is routed whole once more, on guides that keep the violating
# layer to the ends of each long run. The router otherwise keeps the old route, because it follows the global
# route's layers, and reaches the new diode over Metal3 or Metal4 from rows away: in the fourth pass
# u_core/_068820_ kept a 179 um Metal2 run to u_core/hold45079/A (329.8 against 200) through three rounds and
# eight diodes.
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

proc repair_antenna_rounds {stage} {
    set antenna_report $::env(BACKEND)/${stage}_antennas.rpt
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
            set net [[ord::get_db_block] findNet $name]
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
        route_again -verbose 1 -output_drc $::env(BACKEND)/${stage}_drc.rpt
        lappend repaired {*}[dict keys $failing]
        set failing [antenna_nets $antenna_report]
    }
    if {[dict size $failing]} {
        write_db $::env(BACKEND)/${stage}_antennas.odb
        error "$stage: [dict size $failing] nets break an antenna rule after [expr {$round - 1}] rounds\
            ([join [dict keys $failing]]), see $antenna_report and ${stage}_antennas.odb"
    }
}
