# Width and spacing of the clock trunks of clk, rx_clk and tx_clk in the routed database named by DATABASE

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    puts "Clock trunk: FAIL (no database: set DATABASE to a routed .odb)"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures {}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc buffer_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst] && [output_net $inst] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

# Trunk nets of each clock pad
# Level 1 is each buffer on the pad's net with the single buffers that carry its trunk, each the only buffer on
# the net before it. Level 2 is every buffer that the end of such a trunk drives. Their output nets and the pad's
# are judged. A trunk of a line clock may end at an output pad (the forwarded clock), but each clock needs a
# second level somewhere.
set levels {}
foreach {clock pad_name} {clk u_pad_clk rx_clk u_pad_rx_clk tx_clk u_pad_tx_clk} {
    set pad [$block findInst $pad_name]
    if {$pad eq "NULL" || [[$pad findITerm p2c] getNet] eq "NULL"} {
        puts "Clock trunk: FAIL (no $clock pad $pad_name with a net on p2c)"
        exit 1
    }
    set pad_net [[$pad findITerm p2c] getNet]
    set first [buffer_loads $pad_net]
    set trunk {}
    set second {}
    if {![llength $first]} {
        lappend failures "the $clock pad drives no buffer"
    } elseif {$clock eq "clk" && [llength $first] != 1} {
        lappend failures "the clk pad drives [llength $first] buffers, not one"
    }
    foreach inst $first {
        set net [output_net $inst]
        lappend trunk $net
        while {[llength [set next [buffer_loads $net]]] == 1 && [llength $trunk] < 20} {
            set net [output_net [lindex $next 0]]
            lappend trunk $net
        }
        foreach inst [buffer_loads $net] {
            lappend second [output_net $inst]
        }
    }
    if {[llength $first] && ![llength $second]} {
        lappend failures "the $clock trunk ends in no second buffer level"
    }
    lappend levels $clock [list $pad_net] 0 $clock $trunk 1 $clock $second 2
}

# Each wire segment against twice the layer's minimum width, each layer's spacing in the net's rule against twice the minimum.
# A segment that lies wholly inside a standard cell that the net connects to is the pin's access, drawn at the pin's width, and is not judged.
set tech [ord::get_db_tech]
set nets_judged 0
set worst_ratio Inf
foreach {clock nets level} $levels {
    foreach net $nets {
        incr nets_judged
        set name [$net getName]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend failures "$name (level $level) is not routed"
            puts [format "%-6s level %d %-32s not routed" $clock $level $name]
            continue
        }
        set cells {}
        set pins {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isCore]} {
                lappend cells [[$iterm getInst] getBBox]
            }
            lappend pins [$iterm getBBox]
        }
        set narrowest Inf
        set where ""
        set layers {}
        set segments 0
        set pin_access 0
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        set shapes {}
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia]} {
                    lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach item $shapes {
            lassign $item layer x_min y_min x_max y_max
            set inside 0
            foreach box $cells {
                if {$x_min >= [$box xMin] && $x_max <= [$box xMax] && $y_min >= [$box yMin] && $y_max <= [$box yMax]} {
                    set inside 1
                    break
                }
            }
            # The router reaches a pin with a stub or a jog of two at the pin's own width, which may stand up to a
            # row's height beyond the cell or lie at a pad's pin. A segment of at most 4 um that comes within 2 um
            # of a pin of the net is taken as one.
            set length [expr {max($x_max - $x_min, $y_max - $y_min)}]
            set near [ord::microns_to_dbu 2.0]
            if {!$inside && $length <= [ord::microns_to_dbu 4.0]} {
                foreach box $pins {
                    if {$x_min <= [$box xMax] + $near && $x_max >= [$box xMin] - $near
                        && $y_min <= [$box yMax] + $near && $y_max >= [$box yMin] - $near} {
                        set inside 1
                        break
                    }
                }
            }
            if {$inside} {
                incr pin_access
                continue
            }
            incr segments
            set width [expr {min($x_max - $x_min, $y_max - $y_min)}]
            set ratio [expr {double($width) / [$layer getMinWidth]}]
            dict set layers [$layer getName] $layer
            if {$ratio < $narrowest} {
                set narrowest $ratio
                set where [format "%.2f um on %s at (%.1f, %.1f)" [microns $width] [$layer getName] [microns $x_min] [microns $y_min]]
            }
        }
        # A net between buffers that the tree builder placed in abutting rows runs wholly over them, so it has no
        # trunk wire to judge. It passes when each of its cells touches another.
        if {!$segments} {
            set touching [expr {[llength $cells] >= 2 && [llength $cells] == [llength $pins]}]
            foreach a $cells {
                set touches 0
                foreach b $cells {
                    if {$a ne $b && [$a xMin] <= [$b xMax] && [$a xMax] >= [$b xMin]
                        && [$a yMin] <= [$b yMax] && [$a yMax] >= [$b yMin]} {
                        set touches 1
                    }
                }
                set touching [expr {$touching && $touches}]
            }
            if {$touching} {
                puts [format "%-6s level %d %-32s only over its %d abutting cells" $clock $level $name [llength $cells]]
            } else {
                lappend failures "$name (level $level) has no wire outside its cells"
                puts [format "%-6s level %d %-32s no wire outside its cells" $clock $level $name]
            }
            continue
        }
        set worst_ratio [expr {min($worst_ratio, $narrowest)}]
        if {$narrowest < 2.0} {
            lappend failures [format "%s (level %d) narrowest wire %s, %.2f times minimum" $name $level $where $narrowest]
        }

        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} {
            set spacing "no non-default rule"
            lappend failures "$name (level $level) has no non-default rule, so its spacing is not held"
        } else {
            set spacing "[$rule getName]:"
            dict for {layer_name layer} $layers {
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule eq "NULL"} {
                    append spacing " $layer_name none"
                    lappend failures "$name (level $level) rule [$rule getName] sets nothing on $layer_name"
                    continue
                }
                set spacing_ratio [expr {double([$layer_rule getSpacing]) / [$layer getSpacing]}]
                append spacing [format " %s %.1fx" $layer_name $spacing_ratio]
                if {$spacing_ratio < 2.0} {
                    lappend failures [format "%s (level %d) rule %s spaces %s at %.2f times minimum" $name $level [$rule getName] $layer_name $spacing_ratio]
                }
            }
        }
        puts [format "%-6s level %d %-32s narrowest %s, %.2fx (wires %d, pin accesses %d), spacing %s" \
            $clock $level $name $where $narrowest $segments $pin_access $spacing]
    }
}

if {[llength $failures]} {
    puts "Clock trunk: FAIL ([llength $failures] problems on $nets_judged nets, in $::env(DATABASE))"
    foreach failure [lrange $failures 0 29] {
        puts "  $failure"
    }
    exit 1
}
puts [format "Clock trunk: PASS %d nets at %.2f times minimum width or more, in %s" $nets_judged $worst_ratio $::env(DATABASE)]
