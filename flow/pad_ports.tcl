# Moves each signal port from its bond pad (TopMetal2) to the pad cell's pad pin on Metal5
set port_layer [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pad_pins {}
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "pad"} {
            lappend pad_pins $iterm
        }
    }
    if {[llength $pad_pins] != 1} {
        error "port [$bterm getName] has [llength $pad_pins] pad cells, not one"
    }
    # The pad pin is the same rectangle on Metal2 to TopMetal2, so its outline is the Metal5 shape.
    set box [[lindex $pad_pins 0] getBBox]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
    incr moved
}
puts "Ports: $moved signal ports on their pad cells' Metal5"
