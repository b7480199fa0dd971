# Second timing ECO, on the first one's routed database and its extraction
# The first ECO sees no wire on the nets that its own repairs make, so a buffer it adds can drive a long net
# blind: in the fifth pass a sg13g2_buf_1 left 2.3 ns of slew at an SRAM's BIST address pin, and its new wires
# cost 0.1 ns of hold. This round repairs what is left on the extracted wires and reroutes only what it changes.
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
