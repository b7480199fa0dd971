# Scan chains stitched by location after global placement
source flow/open.tcl

set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

proc iterm_net {inst name} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$name"]
        $iterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops of one clock, as database instances
proc scan_flops {clock} {
    set found {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

# Orders flops in a serpentine of strips from west to east and back, ending in the east where the scan outputs are
proc serpentine {flops strips} {
    set placed {}
    foreach inst $flops {
        lappend placed [list $inst {*}[centre $inst]]
    }
    set placed [lsort -integer -decreasing -index 2 $placed]
    set per_strip [expr {int(ceil([llength $placed] / double($strips)))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $placed [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
        set direction [expr {($strips - 1 - $strip) % 2 == 0 ? "-increasing" : "-decreasing"}]
        foreach member [lsort -integer $direction -index 1 $members] {
            lappend order [lindex $member 0]
        }
    }
    return $order
}

# Index of the flop nearest to a pad; each chain starts there, so its scan input path stays short in function too
proc nearest {flops pad} {
    lassign [centre [[ord::get_db_block] findInst $pad]] pad_x pad_y
    set best 0
    set best_distance Inf
    foreach inst $flops index [lsearch -all $flops *] {
        lassign [centre $inst] x y
        set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return $best
}

# The input of the pad-side scan multiplexer that the core's tied-low scan_out drives
proc scan_out_load {pad} {
    set pending [list [[[ord::get_db_block] findInst $pad] findITerm c2p]]
    while {[llength $pending]} {
        set pending [lassign $pending iterm]
        set net [$iterm getNet]
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
                return $iterm
            }
            if {[[$inst getMaster] isCore] && [$inst findITerm Q] eq "NULL"} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend pending $input
                    }
                }
            }
        }
    }
    error "no tied-low scan output found behind $pad"
}

# Links one chain: the pad's net into the first flop, each flop into the next, the last into the scan output
proc stitch {chain flops} {
    global block scan_enable
    set scan_in [[[$block findInst u_pad_rx_data_$chain] findITerm p2c] getNet]

    # A synchroniser's first stage never ends a chain, so the last flop of another kind moves to the end
    set last [llength $flops]
    while {[incr last -1] > 0 && [string match *stage1* [[lindex $flops $last] getName]]} {}
    set flops [list {*}[lreplace $flops $last $last] [lindex $flops $last]]

    # The scan input enters through an AND gate with scan_en. In function the gate holds the chain's first scan
    # input at 0, so the bus pin reaches no scan input there and the delay that shift-mode hold needs on this path
    # (the clk tree's latency against the pin's 1.0 ns minimum input delay) costs no functional setup.
    set head [lindex $flops 0]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_in_gate_$chain]
    $gate setLocation {*}[centre $head]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $scan_in
    [$gate findITerm B] connect $scan_enable
    set previous [iterm_net $gate X]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [iterm_net $inst Q]
    }
    set load [scan_out_load u_pad_tx_data_$chain]
    $load disconnect
    $load connect $previous
    puts [format "Scan chain %2d: %4d flops, from rx_data\[%d\] to tx_data\[%d\]" $chain [llength $flops] $chain $chain]
}

# Line clocks
foreach {chain clock} {15 rx_clk 14 tx_clk} {
    set flops [scan_flops $clock]
    set head [nearest $flops u_pad_rx_data_$chain]
    stitch $chain [list [lindex $flops $head] {*}[serpentine [lreplace $flops $head $head] 3]]
}

# Core clock
# Each chain starts at the flop nearest its scan input. The other clk flops fall into 14 bands from north to south, each a serpentine of five strips, and bands and scan pins share the same order.
set clk_chains 14
set pool [scan_flops clk]
set heads {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set head [nearest $pool u_pad_rx_data_$chain]
    lappend heads [lindex $pool $head]
    set pool [lreplace $pool $head $head]
}
set flops {}
foreach inst $pool {
    lappend flops [list $inst [lindex [centre $inst] 1]]
}
set flops [lsort -integer -decreasing -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($clk_chains)))}]
for {set band 0} {$band < $clk_chains} {incr band} {
    set members {}
    foreach entry [lrange $flops [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]] {
        lappend members [lindex $entry 0]
    }
    set chain [expr {$clk_chains - 1 - $band}]
    stitch $chain [list [lindex $heads $chain] {*}[serpentine $members 5]]
}

# Flops left out still shift into themselves
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCD]
    if {$iterm ne "NULL" && [$iterm getNet] eq [[$inst findITerm Q] getNet]} {
        error "[$inst getName] is on no scan chain"
    }
}

source flow/checks.tcl
check_constraints

write_db $::env(STAGE_OUTPUT)
