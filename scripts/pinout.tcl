# Pad ring of the final database against the board pinout in scripts/pinout.txt, and doc/pinout.rst from it
foreach file $::env(LIB_FILES) {
    read_liberty $file
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
read_sdc $::env(BOARD_SDC)

set problems {}
proc problem {text} {
    lappend ::problems $text
    puts "Pinout: $text"
}

proc microns {value} {
    return [format %.1f [ord::dbu_to_microns $value]]
}

# Expected pinout
set expected {}
set stream [open $::env(PINOUT)]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[llength $line] != 4 || [lindex $line 0] ni {north east south west}} {
        close $stream
        error "unreadable line in $::env(PINOUT): $line"
    }
    lappend expected $line
}
close $stream

# Pads of the database
# A pad's edge is the die edge nearest to its cell. Its place along the edge is the centre of its bond pad.
set die [$block getDieArea]
set pads {}
set corners {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_Corner"} {
        lappend corners $inst
        continue
    }
    if {![string match sg13g2_IOPad* $master]} {
        continue
    }
    set box [$inst getBBox]
    set distances [list \
        north [expr {[$die yMax] - [$box yMax]}] \
        east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        west [expr {[$box xMin] - [$die xMin]}]]
    set edge north
    foreach {side distance} $distances {
        if {$distance < [dict get $distances $edge]} {
            set edge $side
        }
    }
    set bond [$block findInst IO_BOND_[$inst getName]]
    if {$bond eq "NULL"} {
        problem "[$inst getName] has no bond pad"
        continue
    }
    set bond_box [$bond getBBox]
    set x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]
    set y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]
    dict set pads [$inst getName] [dict create inst $inst master $master edge $edge x $x y $y]
}

# Order along each edge
foreach edge {north east south west} {
    set placed {}
    dict for {name pad} $pads {
        if {[dict get $pad edge] eq $edge} {
            lappend placed [list $name [dict get $pad x] [dict get $pad y]]
        }
    }
    switch $edge {
        north - south {set placed [lsort -integer -increasing -index 1 $placed]}
        east - west {set placed [lsort -integer -decreasing -index 2 $placed]}
    }
    set order($edge) {}
    foreach entry $placed {
        lappend order($edge) [lindex $entry 0]
    }
}

# Port or supply net, direction and supplies of each pad
set supply_pin {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss sg13g2_IOPadIOVdd iovdd sg13g2_IOPadIOVss iovss}
dict for {name pad} $pads {
    set inst [dict get $pad inst]
    set master [dict get $pad master]
    if {[dict exists $supply_pin $master]} {
        set net [[$inst findITerm [dict get $supply_pin $master]] getNet]
        set port [$net getName]
        set direction [string tolower [$net getSigType]]
        set supplies $port
    } else {
        set net [[$inst findITerm pad] getNet]
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1} {
            problem "$name has [llength $bterms] ports on its pad pin, not one"
            continue
        }
        set port [[lindex $bterms 0] getName]
        set direction [string tolower [[lindex $bterms 0] getIoType]]
        set supplies {}
        foreach pin {iovdd vdd} {
            lappend supplies [[[$inst findITerm $pin] getNet] getName]
        }
        set supplies [join $supplies ", "]
    }
    dict set pads $name port $port
    dict set pads $name direction $direction
    dict set pads $name supplies $supplies
}

# Against the board pinout
set listed {}
foreach edge {north east south west} {
    set listed_on($edge) {}
}
foreach line $expected {
    lassign $line edge name port master
    lappend listed $name
    lappend listed_on($edge) $name
    if {![dict exists $pads $name]} {
        problem "$name ($port) is missing"
        continue
    }
    set pad [dict get $pads $name]
    if {[dict get $pad edge] ne $edge} {
        problem "$name ($port) is on the [dict get $pad edge] edge, not the $edge edge"
    }
    if {[dict exists $pad port] && [dict get $pad port] ne $port} {
        problem "$name carries [dict get $pad port], not $port"
    }
    if {[dict get $pad master] ne $master} {
        problem "$name is a [dict get $pad master], not a $master"
    }
}
dict for {name pad} $pads {
    if {$name ni $listed} {
        problem "$name is not in the board pinout"
    }
}
foreach edge {north east south west} {
    set found {}
    foreach name $order($edge) {
        if {$name in $listed_on($edge)} {
            lappend found $name
        }
    }
    set wanted {}
    foreach name $listed_on($edge) {
        if {$name in $found} {
            lappend wanted $name
        }
    }
    foreach have $found want $wanted {
        if {$have ne $want} {
            problem "$edge edge out of order at pad [expr {[lsearch $order($edge) $have] + 1}]: $have where $want belongs"
            break
        }
    }
}

# Plan's rules
# Receive bus west, transmit bus east, every other signal north or south, and core supply only from two VDD and
# two VSS pads in the middle third of each of the west and east edges.
dict for {name pad} $pads {
    if {![dict exists $pad port]} {
        continue
    }
    set port [dict get $pad port]
    set edge [dict get $pad edge]
    if {[string match rx_* $port]} {
        set allowed west
    } elseif {[string match tx_* $port]} {
        set allowed east
    } elseif {[dict get $pad direction] in {power ground}} {
        set allowed {east west}
    } else {
        set allowed {north south}
    }
    if {$edge ni $allowed} {
        problem "$port is on the $edge edge, which the plan does not allow"
    }
}
set low [expr {[$die yMin] + [$die dy] / 3}]
set high [expr {[$die yMax] - [$die dy] / 3}]
foreach master {sg13g2_IOPadVdd sg13g2_IOPadVss} {
    foreach edge {east west} {
        set count 0
        dict for {name pad} $pads {
            if {[dict get $pad master] ne $master || [dict get $pad edge] ne $edge} {
                continue
            }
            incr count
            if {[dict get $pad y] < $low || [dict get $pad y] > $high} {
                problem "$name is at y [microns [dict get $pad y]] um, outside the middle third of the $edge edge"
            }
        }
        if {$count != 2} {
            problem "$count $master pads on the $edge edge, not 2"
        }
    }
}
foreach net {VDD VSS} {
    set entries 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr entries
                set on_pad 0
                dict for {name pad} $pads {
                    if {[dict get $pad master] in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
                        set bond [[$block findInst IO_BOND_$name] getBBox]
                        if {[$box xMin] >= [$bond xMin] && [$box xMax] <= [$bond xMax] && [$box yMin] >= [$bond yMin] && [$box yMax] <= [$bond yMax]} {
                            set on_pad 1
                        }
                    }
                }
                if {!$on_pad} {
                    problem "$net has a port shape at ([microns [$box xMin]], [microns [$box yMin]]) um, off its supply pads"
                }
            }
        }
    }
    if {$entries != 4} {
        problem "$net enters through $entries port shapes, not 4"
    }
}

if {[llength $problems]} {
    puts "Pinout: FAIL ([llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}] against $::env(PINOUT))"
    exit 1
}
puts "Pinout: PASS ([dict size $pads] pads in the board order, core supply through 4 VDD and 4 VSS pads)"

# Drive and load
# Outputs give the pad's rated current and the board load of the constraints, inputs the pad's own capacitance
# toward the board.
proc drive_load {pad} {
    set master [dict get $pad master]
    set direction [dict get $pad direction]
    if {$direction in {power ground}} {
        return {{} {}}
    }
    if {$direction eq "input"} {
        set capacitance [get_property [get_lib_pins $master/pad] capacitance]
        return [list {} [format "%.2f pF" $capacitance]]
    }
    regexp {(\d+)mA$} $master -> current
    set load [sta::port_ext_pin_cap [get_ports [dict get $pad port]] max]
    return [list "$current mA" [format "%.1f pF" [expr {$load * 1e12}]]]
}

# Document
if {![info exists ::env(PINOUT_RST)]} {
    exit 0
}
set digest [lindex [exec sha256sum $::env(DATABASE)] 0]
set rst [open $::env(PINOUT_RST) w]

proc paragraph {stream text} {
    set line ""
    foreach word $text {
        if {[string length "$line $word"] > 110} {
            puts $stream $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    puts $stream $line
    puts $stream ""
}

puts $rst ".. Generated by scripts/pinout.tcl (make pinout) from the final database. Edit the script or"
puts $rst "   scripts/pinout.txt and run it again rather than editing this file."
puts $rst ""
puts $rst "Dauphin-HOPT pinout"
puts $rst "==================="
puts $rst ""
paragraph $rst "The pad ring of ``hopt_chip`` keeps the board pinout of the previous part. The receive bus and its\
    clock are on the west edge, the transmit bus and both transmit clocks on the east edge, and the core clock,\
    SPI, reset and test pads on the north and south edges. Core supply enters only through the four VDD and four\
    VSS pads at mid-length of the west and east edges. The die is [microns [$die dx]] x [microns [$die dy]] um\
    with its origin at the south-west corner, and a bond pad's position is the centre of its opening."
paragraph $rst "These tables were read from ``$::env(DATABASE)`` (SHA-256 [string range $digest 0 11]), which\
    the script checked against ``scripts/pinout.txt``: all [dict size $pads] pads are present, each on its edge\
    and in the board order. Drive is the rated current of an output pad. Load is the board load of the\
    constraints on an output and the pad's own capacitance at the typical corner on an input."
set titles {north "North edge, west to east" east "East edge, north to south" south "South edge, west to east" west "West edge, north to south"}
foreach edge {north east south west} {
    set title [dict get $titles $edge]
    puts $rst $title
    puts $rst [string repeat - [string length $title]]
    puts $rst ""
    puts $rst ".. csv-table::"
    puts $rst "   :header: \"\", \"pad\", \"port\", \"direction\", \"cell\", \"drive\", \"load\", \"supplies\", \"bond pad x, y (um)\""
    puts $rst ""
    set position 0
    foreach name $order($edge) {
        set pad [dict get $pads $name]
        lassign [drive_load $pad] drive load
        puts $rst [format {   %d, ``%s``, "``%s``", %s, ``%s``, %s, %s, "%s", "%s, %s"} [incr position] $name [dict get $pad port] \
            [dict get $pad direction] [dict get $pad master] $drive $load [dict get $pad supplies] \
            [microns [dict get $pad x]] [microns [dict get $pad y]]]
    }
    puts $rst ""
}
puts $rst "Corners"
puts $rst "-------"
puts $rst ""
puts $rst ".. csv-table::"
puts $rst "   :header: \"instance\", \"cell\", \"orientation\", \"lower left x, y (um)\""
puts $rst ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $corners] {
    set box [$inst getBBox]
    puts $rst [format {   ``%s``, ``%s``, %s, "%s, %s"} [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
}
close $rst
puts "Pinout: wrote $::env(PINOUT_RST)"
