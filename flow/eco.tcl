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
source flow/antenna_rounds.tcl
repair_antenna_rounds 5_4_eco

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
