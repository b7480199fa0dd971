# ECO 1 on release 1.0's final database: no PLM where the accepted or the expected C2 is 0x01
# The 48 plm_flag registers take the inverted PLM term through one buffer tree. The new gates sit between the
# term's driver and that tree, so that the tree and the registers keep their cells and places. eco/eco1_nets.py
# names the term's net and the nets of accepted_c2 in the released netlist, each with its polarity.
source flow/backend_open.tcl
source flow/route_layers.tcl
source $::env(ECO1_NETS)

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "ECO 1: no net $name in the database"
    }
    return $net
}

# Every cell of release 1.0 with its place, cell and nets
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
    if {![string match FILLER_* [$inst getName]]} {
        dict set before [$inst getName] [footprint $inst]
    }
}

remove_fillers
global_route -start_incremental

# New gates
# Each stands at the centre of the pins that it connects to; detailed placement then takes the nearest free sites.
set gates {}
proc pin_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc add_gate {cell inputs} {
    set name eco1_[expr {[llength $::gates] + 1}]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $::block $master $name]
    # A net named as its driver would make SPEF node names such as eco1_3:20 read as pins of the cell
    set output [odb::dbNet_create $::block ${name}_net]
    set sources {}
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            [$inst findITerm [$mterm getName]] connect $output
        } else {
            lappend pins [$inst findITerm [$mterm getName]]
        }
    }
    if {[llength $pins] != [llength $inputs]} {
        error "ECO 1: $cell has [llength $pins] inputs, not [llength $inputs]"
    }
    foreach iterm $pins net $inputs {
        $iterm connect $net
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lappend sources $driver
            }
        }
    }
    lassign [pin_centre $sources] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::gates $inst
    puts [format "ECO 1: %s %s at (%.1f, %.1f) um" $name $cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    return $output
}

# Groups of at most four inputs
proc groups {nets} {
    set result {}
    for {set first 0} {$first < [llength $nets]} {incr first 4} {
        lappend result [lrange $nets $first [expr {$first + 3}]]
    }
    return $result
}

# A gate tree that is 1 when every net of ones is 1 and every net of zeros is 0
proc all_of {ones zeros} {
    set terms $ones
    foreach group [groups $zeros] {
        set cell [expr {[llength $group] == 1 ? "sg13g2_inv_1" : "sg13g2_nor[llength $group]_1"}]
        lappend terms [add_gate $cell $group]
    }
    while {[llength $terms] > 1} {
        set next {}
        foreach group [groups $terms] {
            if {[llength $group] == 1} {
                lappend next [lindex $group 0]
            } else {
                lappend next [add_gate sg13g2_and[llength $group]_1 $group]
            }
        }
        set terms $next
    }
    return [lindex $terms 0]
}

# Label 0x01 on either side
# Bit 0 must be 1 and bits 7 to 1 must be 0. A net that carries a bit inverted goes to the other side.
set ones {}
set zeros {}
foreach name $accepted_c2_nets true $accepted_c2_true bit {0 1 2 3 4 5 6 7} {
    if {($bit == 0) == $true} {
        lappend ones [find_net $name]
    } else {
        lappend zeros [find_net $name]
    }
}
set accepted_one [all_of $ones $zeros]

set zeros {}
foreach name [lrange $expected_c2_nets 1 end] {
    lappend zeros [find_net $name]
}
set expected_one [all_of [list [find_net [lindex $expected_c2_nets 0]]] $zeros]

# The PLM term, now held off by either label
set plm [find_net $plm_net]
set loads {}
set plm_driver {}
foreach iterm [$plm getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    } elseif {[$iterm isOutputSignal]} {
        lappend plm_driver $iterm
    }
}
if {$plm_net_true} {
    set new_plm [all_of [list $plm] [list $accepted_one $expected_one]]
} else {
    set new_plm [add_gate sg13g2_or3_1 [list $plm $accepted_one $expected_one]]
}
foreach iterm $loads {
    $iterm connect $new_plm
    puts "ECO 1: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from $plm_net to [$new_plm getName]"
}

# The final gate stands between the term's driver and its loads
set final [lindex $gates end]
lassign [pin_centre [concat $loads $plm_driver]] x y
$final setLocation $x $y

# Placement
# Only the new gates move: every other cell is locked while they are legalised into free sites.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $gates $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set wanted {}
foreach inst $gates {
    dict set wanted [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $gates {
    lassign [dict get $wanted [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    puts [format "ECO 1: %s placed at (%.2f, %.2f) um, %.1f um from its centre" [$inst getName] \
        [ord::dbu_to_microns $placed_x] [ord::dbu_to_microns $placed_y] \
        [ord::dbu_to_microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]]
}

global_connect

# No cell of release 1.0 may move or change its cell
proc moved_cells {} {
    set changed 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before $name] && [lrange [dict get $::before $name] 0 1] ne [lrange [footprint $inst] 0 1]} {
            puts "ECO 1: $name of release 1.0 moved or changed"
            incr changed
        }
    }
    return $changed
}
if {[moved_cells]} {
    error "ECO 1: cells of release 1.0 moved or changed in placement"
}

# Routing
# The nets that gained or lost a pin lose their wires and are routed again. The router may still move a few
# neighbouring wires to clear its markers.
set touched [list $plm]
foreach inst $gates {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
            lappend touched $net
        }
    }
}
puts "ECO 1: [llength $touched] nets rerouted: [join [lmap net $touched {$net getName}]]"
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -verbose 1 -output_drc $::env(BACKEND)/eco1_drc.rpt

# The router rewires every net of the clock trunk's wide rule on each call, even on the released database with
# no change, and can leave such a net with pieces missing. They are therefore routed whole once more, as in each
# ECO round of release 1.0.
route_again -verbose 1 -output_drc $::env(BACKEND)/eco1_drc.rpt

# Antennas
source flow/antenna_rounds.tcl
repair_antenna_rounds eco1

# Fill again, with the gaps beside the new gates
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "ECO 1: [moved_cells] cells of release 1.0 moved or changed after routing and antenna repair"

write_db $::env(STAGE_OUTPUT)
