# Routing layers and global-route capacity, shared by global and detailed routing
# Signals and clocks take Metal2 to Metal5; TopMetal1 and TopMetal2 carry supply only.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Every wire between the middle band and the north block passes beside u_ctx_sts1 on Metal2 or Metal4, in two
# strips of 207 um that the floorplan keeps free of cells: 1,043 nets in this floorplan. With the kit's usual
# reductions (0.65, 0.5, 0.15, 0.15) or with 0.5 on Metal2 and 0.15 on Metal4, global routing sent them over the
# macro and did not converge. Metal4 therefore keeps every track and Metal2 two thirds of them. Metal3 keeps 0.7
# so that the gcells at the pads' core-side pins, which lie inside the pads' obstructions, keep a track.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.1

# Nets of the clock trunk with the double-width rule
proc wide_rule_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Detailed routing of a routed database after a change
# Where the router rips up part of a wide-rule net to mend a marker nearby, it writes the net back with pieces
# missing and reports no marker: in the second pass the antenna rounds left eight trunk nets open. The wide-rule
# nets therefore lose their wires first and are routed whole, as in the first detailed route.
proc route_again {args} {
    foreach net [wide_rule_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$args
}

# Supply via stacks as the global router sees them
# Each stack from a TopMetal1 strap to a follow-pin puts a pad on Metal2 and Metal4 at every row, so the
# vertical tracks under a column of stacks are lost along its whole length. The global router sees only pads
# shorter than a gcell and counts most of those tracks as free, so each column becomes an obstruction on both
# layers while the global router runs. The obstructions are removed before the database is written.
proc block_stack_columns {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set gap [ord::microns_to_dbu 8.0]
    set pads {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via1_2_* [[$box getBlockVia] getName]]} {
                    lappend pads [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                }
            }
        }
    }
    set columns [dict create]
    foreach pad [lsort -integer -index 2 $pads] {
        dict lappend columns "[lindex $pad 0] [lindex $pad 1]" [lrange $pad 2 3]
    }
    set obstructions {}
    dict for {span rows} $columns {
        lassign $span left right
        lassign [lindex $rows 0] low high
        foreach row [concat [lrange $rows 1 end] [list {}]] {
            if {$row ne {} && [lindex $row 0] - $high <= $gap} {
                set high [lindex $row 1]
                continue
            }
            foreach layer {Metal2 Metal4} {
                lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $left $low $right $high]
            }
            if {$row ne {}} {
                lassign $row low high
            }
        }
    }
    puts "Supply via stacks: [expr {[llength $obstructions] / 2}] columns held as obstructions on Metal2 and Metal4"
    return $obstructions
}

proc clear_stack_columns {obstructions} {
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
}
