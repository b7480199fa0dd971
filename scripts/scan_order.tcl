# Scan chains of a database, traced from each rx_data pad along the SCD pins to its tx_data pad
read_db $::env(DATABASE)
set block [ord::get_db_block]
set chains 16
set problems 0

proc problem {text} {
    incr ::problems
    puts "Scan order: $text"
}

# Source of a net through buffers, inverters, delay cells and clock gates: a pad instance or the cell that stops it
proc origin {net} {
    if {[info exists ::origin_of($net)]} {
        return $::origin_of($net)
    }
    set found "undriven [$net getName]"
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            set found [$inst getName]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate\w*|slgcp)_\d+$} $master]} {
            set input [$inst findITerm [expr {[string match *slgcp* $master] ? "CLK" : "A"}]]
            set found [origin [$input getNet]]
        } else {
            set found "$master [$inst getName]"
        }
    }
    set ::origin_of($net) $found
    return $found
}

# Whether a net is scan_en itself or a buffered copy of it
proc carries_scan_enable {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst getName] eq "u_pad_scan_en"} {
            return 1
        }
        if {[regexp {^sg13g2_(buf|dlygate\w*)_\d+$} [[$inst getMaster] getName]]} {
            return [carries_scan_enable [[$inst findITerm A] getNet]]
        }
    }
    return 0
}

# Scan flop behind a net, through buffers, delay cells and the AND gate with scan_en at a chain's head
proc next_flops {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate\w*)_\d+$} $master]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {$pin in {A B} && [regexp {^sg13g2_and2_\d+$} $master]} {
                set other [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]
                if {$other ne "NULL" && [carries_scan_enable $other]} {
                    lappend pending [[$inst findITerm X] getNet]
                }
            }
        }
    }
    return $found
}

# Nets within three gates ahead of a pad's c2p pin
# Buffers and delay cells are not counted, because the timing ECO puts a delay cell ahead of every transmit
# pad and repairs may buffer the scan output before the pad-side multiplexer.
proc nets_behind {inst} {
    set nets {}
    set pending [list [list [[$inst findITerm c2p] getNet] 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net depth
        lappend nets $net
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isOutputSignal] || ![[$driver getMaster] isCore] || [$driver findITerm Q] ne "NULL"} {
                continue
            }
            set next [expr {[regexp {^sg13g2_(buf|dlygate\w*)_\d+$} [[$driver getMaster] getName]] ? $depth : $depth + 1}]
            if {$next > 3} {
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend pending [list [$input getNet] $next]
                }
            }
        }
    }
    return $nets
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}

set table [open $::env(SCAN_ORDER) w]
puts $table "chain\tposition\tflop\tclock pad"
set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[[$block findInst u_pad_rx_data_$chain] findITerm p2c] getNet]
    set flops {}
    set clocks {}
    while {1} {
        set following [next_flops $net]
        if {![llength $following]} {
            break
        }
        if {[llength $following] > 1} {
            problem "chain $chain forks after [llength $flops] flops into [[lindex $following 0] getName] and [[lindex $following 1] getName]"
            break
        }
        set flop [lindex $following 0]
        if {$flop in $flops} {
            problem "chain $chain loops back to [$flop getName]"
            break
        }
        lappend flops $flop
        set clock [origin [[$flop findITerm CLK] getNet]]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        set enable [origin [[$flop findITerm SCE] getNet]]
        if {$enable ne "u_pad_scan_en"} {
            problem "chain $chain flop [llength $flops] ([$flop getName]) takes its scan enable from $enable, not from u_pad_scan_en"
        }
        puts $table "$chain\t[llength $flops]\t[$flop getName]\t$clock"
        set net [[$flop findITerm Q] getNet]
    }
    incr chained [llength $flops]
    if {![llength $flops]} {
        problem "chain $chain has no flop after rx_data\[$chain\]"
        continue
    }
    if {$net ni [nets_behind [$block findInst u_pad_tx_data_$chain]]} {
        problem "chain $chain ends at [[lindex $flops end] getName], which does not reach tx_data\[$chain\]"
    }
    if {[string match *stage1* [[lindex $flops end] getName]]} {
        problem "chain $chain ends on a synchroniser's first stage, [[lindex $flops end] getName]"
    }
    if {[llength $clocks] != 1} {
        problem "chain $chain mixes clocks from [join $clocks {, }]"
    }
    puts [format "Scan chain %2d: %4d flops on %s, rx_data\[%d\] to tx_data\[%d\], first %s, last %s" $chain [llength $flops] \
        [join $clocks {, }] $chain $chain [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $table

if {$chained != $scan_flops} {
    problem "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
}
if {$problems} {
    puts "Scan order: FAIL ([expr {$problems == 1 ? "1 problem" : "$problems problems"}])"
    exit 1
}
puts "Scan order: PASS ($chains chains, $chained scan flops, one clock each, order in $::env(SCAN_ORDER))"
