# Floorplan and scan check of the placed database named by DATABASE, as make check-floorplan runs it
define_corners slow
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
}
read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set failures {}
set passed 0

proc judge {ok message} {
    global failures passed
    if {$ok} {
        incr passed
    } else {
        lappend failures $message
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc box_area {box} {
    return [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
}

# Boxes are lists of x_min y_min x_max y_max in microns
proc bounds {inst {margin 0}} {
    set box [$inst getBBox]
    return [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
                 [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isCore] && ![$master isFiller]} {
        lappend cells $inst
    }
}

# Utilization
# Cells and macros fill at most 52% of the core here, since the tree, repairs and routing still add area.
set used 0.0
foreach inst [concat $macros $cells] {
    set used [expr {$used + [box_area [$inst getBBox]]}]
}
set utilization [expr {$used / (($core_right - $core_left) * ($core_top - $core_bottom))}]
puts [format "Utilization %.1f%% of a %.1f x %.1f um core" [expr {100 * $utilization}] [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
judge [expr {$utilization <= 0.52}] [format "utilization %.1f%% is over 52%%" [expr {100 * $utilization}]]

# Macro orientation and pin edges
# The SRAMs' pins are on the bottom edge, so only R0 and MX are legal, and 120 um of core without macros lies beyond the pin edge.
set halo 20
set logic_row 120
foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    judge [expr {$orientation in {R0 MX}}] "$name is in $orientation, not R0 or MX"
    lassign [bounds $inst] x0 y0 x1 y1
    if {$orientation eq "MX"} {
        set row [list $x0 $y1 $x1 [expr {$y1 + $logic_row - 0.01}]]
    } else {
        set row [list $x0 [expr {$y0 - $logic_row + 0.01}] $x1 $y0]
    }
    set clear [expr {[lindex $row 1] >= $core_bottom - 0.01 && [lindex $row 3] <= $core_top + 0.01}]
    foreach other $macros {
        if {$other ne $inst && [overlap $row [bounds $other]]} {
            set clear 0
        }
    }
    judge $clear "$name has no $logic_row um logic row beyond its pin edge"
    judge [expr {$x0 >= $core_left && $y0 >= $core_bottom && $x1 <= $core_right && $y1 <= $core_top}] "$name lies outside the core"
}

# Keep-outs
# Macros stand at least two halos apart, and no cell lies within a halo of a macro.
foreach inst $macros {
    foreach other $macros {
        if {$other ne $inst && [overlap [bounds $inst $halo] [bounds $other $halo]]} {
            judge 0 "[$inst getName] and [$other getName] are closer than two halos"
        }
    }
}
set intruders 0
set intruder ""
foreach cell $cells {
    if {[$cell getPlacementStatus] eq "NONE"} {
        judge 0 "[$cell getName] is not placed"
        continue
    }
    foreach inst $macros {
        if {[overlap [bounds $cell] [bounds $inst [expr {$halo - 0.01}]]]} {
            incr intruders
            set intruder [$cell getName]
        }
    }
}
judge [expr {$intruders == 0}] "$intruders cells lie inside a macro halo, such as $intruder"

# Channels beside the two-port macros carry the line buses and the clock trunk
foreach inst $macros {
    if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
        lassign [bounds $inst] x0 y0 x1 y1
        set channel [expr {min($x0 - $core_left, $core_right - $x1)}]
        puts [format "Channel beside %s: %.1f um" [$inst getName] $channel]
        judge [expr {$channel >= 30}] [format "%s leaves a %.1f um channel, under 30 um" [$inst getName] $channel]
    }
}

# The strips between those macros' halos and the core's edge hold no row and no cell
set strips {}
foreach inst $macros {
    if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
        lassign [bounds $inst $halo] x0 y0 x1 y1
        lappend strips [list $core_left $y0 $x0 $y1] [list $x1 $y0 $core_right $y1]
    }
}
set strip_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set shape [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    foreach strip $strips {
        if {[overlap $shape $strip]} {
            incr strip_rows
        }
    }
}
judge [expr {$strip_rows == 0}] "$strip_rows rows reach into the strips beside the two-port SRAMs"
set strip_cells 0
set strip_cell ""
foreach cell $cells {
    foreach strip $strips {
        if {[overlap [bounds $cell] $strip]} {
            incr strip_cells
            set strip_cell [$cell getName]
        }
    }
}
judge [expr {$strip_cells == 0}] "$strip_cells cells lie in the strips beside the two-port SRAMs, such as $strip_cell"

# Pin sides
# Receive bus west, transmit bus and its clocks east, core clock and SPI north, reset and test south.
proc side {inst} {
    global die_width die_height
    lassign [bounds $inst] x0 y0 x1 y1
    if {$x1 <= 400} { return west }
    if {$x0 >= $die_width - 400} { return east }
    if {$y1 <= 400} { return south }
    if {$y0 >= $die_height - 400} { return north }
    return core
}
set expected {rx_* west tx_* east clk north spi_* north rst_n south scan_en south test_mode south}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set pads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            lappend pads [$iterm getInst]
        }
    }
    judge [expr {[llength $pads] == 1}] "port $port reaches [llength $pads] pads"
    foreach {pattern edge} $expected {
        if {[string match $pattern $port]} {
            foreach pad $pads {
                judge [expr {[side $pad] eq $edge}] "port $port is on the [side $pad] edge, not $edge"
            }
            break
        }
    }
}

# Core supply pads sit at mid-length of the west and east edges
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        lassign [bounds $inst] x0 y0 x1 y1
        set middle [expr {abs(($y0 + $y1) / 2 - $die_height / 2) < $die_height / 6}]
        judge [expr {[side $inst] in {west east} && $middle}] "[$inst getName] is not at mid-length of the west or east edge"
    }
}

# Routing layers
# Signals use Metal1 to Metal5, TopMetal1 and TopMetal2 carry supply only, and supply stripes on Metal5 lie over SRAMs only.
judge [expr {$::env(MAX_ROUTING_LAYER) eq "Metal5"}] "signals may route up to $::env(MAX_ROUTING_LAYER)"
judge [expr {$::env(MIN_ROUTING_LAYER) in {Metal1 Metal2}}] "signals start at $::env(MIN_ROUTING_LAYER)"
set top_layers {TopMetal1 TopMetal2}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$box getWireShapeType] ne "STRIPE" || [$layer getName] ne "Metal5"} continue
                set shape [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
                set over 0
                foreach inst $macros {
                    if {[overlap $shape [bounds $inst 2]]} {
                        set over 1
                    }
                }
                judge $over "a Metal5 stripe of [$net getName] lies outside the SRAMs"
            }
        }
    } else {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    set layer [expr {$via eq "NULL" ? "NULL" : [$via getTopLayer]}]
                } else {
                    set layer [$shape getTechLayer]
                }
                if {$layer ne "NULL"} {
                    set name [$layer getName]
                    judge [expr {$name ni $top_layers}] "signal [$net getName] runs on $name"
                }
            }
        }
    }
}

# Scan chains
# Sixteen chains run from rx_data[k] to tx_data[k], each in one clock domain, and none ends on a synchroniser's first stage.
set domain {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -edge_triggered] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
}
# Loads of a net, seen through the buffers that repairs insert
proc loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Whether a net is scan_en itself or a buffered copy of it
proc carries_scan_enable {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getName] eq "u_pad_scan_en"} {
            return 1
        }
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            return [carries_scan_enable [[$inst findITerm A] getNet]]
        }
    }
    return 0
}

# Scan flops behind a net, also through the AND gate with scan_en at a chain's head
proc scan_loads {net} {
    set found {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found $inst
        } elseif {$pin in {A B} && [regexp {^sg13g2_and2_\d+$} [[$inst getMaster] getName]]} {
            set other [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]
            if {$other ne "NULL" && [carries_scan_enable $other]} {
                lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
            }
        }
    }
    return $found
}

# Whether a net reaches a pad through at most three gates
proc reaches {net pad} {
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net depth
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[$inst getName] eq $pad} {
                return 1
            }
            if {$depth < 3 && [[$inst getMaster] isCore] && [$inst findITerm Q] eq "NULL"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [list [$output getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return 0
}

set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[[$block findInst u_pad_rx_data_$chain] findITerm p2c] getNet]
    set clocks {}
    set last ""
    set length 0
    while {[llength [set next [scan_loads $net]]] == 1 && $length <= [llength $cells]} {
        set last [lindex $next 0]
        set name [$last getName]
        lappend clocks [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
        set net [[$last findITerm Q] getNet]
        incr length
    }
    judge [expr {$length > 0 && [llength [scan_loads $net]] == 0}] "scan chain $chain does not run from rx_data\[$chain\] along single links"
    judge [expr {[llength [lsort -unique $clocks]] == 1 && "none" ni $clocks}] "scan chain $chain mixes clocks: [lsort -unique $clocks]"
    if {$last ne ""} {
        judge [expr {![string match *stage1* [$last getName]]}] "scan chain $chain ends on [$last getName]"
    }
    judge [reaches $net u_pad_tx_data_$chain] "scan chain $chain does not reach tx_data\[$chain\]"
    puts [format "Scan chain %2d: %4d flops on %s" $chain $length [lindex $clocks 0]]
    incr chained $length
}
set flops 0
foreach inst $cells {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr flops
    }
}
judge [expr {$chained == $flops}] "$chained of $flops scan flops are on the chains"

if {[llength $failures]} {
    puts "Floorplan check FAILED: [llength $failures] failures, $passed passed"
    foreach failure [lrange $failures 0 49] {
        puts "  $failure"
    }
    exit 1
}
puts "Floorplan check passed: $passed items"
