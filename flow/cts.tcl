# Clock trees: the clk trunk from the north pad to the middle band, the trees below it, and timing repair
source flow/open.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Places a trunk buffer on a net, in front of the given loads or else of all of them, and returns it
proc add_buffer {name location net {loads {}}} {
    set options [list -buffer_cell $::trunk_buffer -net [$net getName] -location $location -buffer_name $name]
    if {[llength $loads]} {
        lappend options -load_pins $loads
    }
    set inst [sta::sta_to_db_inst [insert_buffer {*}$options]]
    # The tree builder skips a net whose driver the resizer made, so the trunk buffers count as netlist cells.
    $inst setSourceType NETLIST
    return $inst
}

proc output_net {inst} {
    return [[$inst findITerm X] getNet]
}

# Every load of a net, as timing pins
proc net_loads {net} {
    return [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
}

set core [$block getCoreArea]
set trunk_buffer sg13g2_buf_16

# Root buffer
# It sits in the top row between the clk pad and the spi_miso pad, so that both the trunk and the MISO branch
# start short.
set pad_pin [[$block findInst u_pad_clk] findITerm p2c]
set miso_pin [[$block findInst u_pad_spi_miso] findITerm c2p]
proc pin_x {iterm} {
    return [microns [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
}
set root_x [expr {([pin_x $pad_pin] + [pin_x $miso_pin]) / 2}]
set top_y [expr {[microns [$core yMax]] - 10}]
set root [add_buffer clk_root [list $root_x $top_y] [$pad_pin getNet]]
set trunk [list $root]

# MISO branch
# The MISO data and enable registers stay on the root buffer's own net, beside it, about 0.7 ns after the clock
# edge at the pin, so that spi_miso meets its output budget. The rest of the clock goes down the trunk.
set miso_x [expr {$root_x + 16}]
foreach cell [get_cells {u_core/u_spi/miso_reg* u_core/u_spi/miso_en_reg*}] {
    set inst [sta::sta_to_db_inst $cell]
    $inst setLocation [ord::microns_to_dbu $miso_x] [[$root getBBox] yMin]
    set miso_x [expr {$miso_x + [microns [[$inst getMaster] getWidth]]}]
}

# The MISO data register also feeds core logic far from the pad, and placement left a buffer there in the pad's
# path. That buffer goes, and a new one beside the register takes the other loads, so the pad's wire stays short.
set miso_driver [[$miso_pin getNet] getFirstOutput]
if {[[[$miso_driver getInst] getMaster] getName] in $::env(CTS_BUFFERS)} {
    remove_buffers [get_cells [[$miso_driver getInst] getName]]
}
set miso_net [[$miso_pin getNet] getName]
set other_loads [get_pins -of_objects [get_nets $miso_net] -filter "direction == input"]
set other_loads [lsearch -all -inline -not -exact $other_loads [get_pins u_pad_spi_miso/c2p]]
if {[llength $other_loads]} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net $miso_net -load_pins $other_loads \
        -location [list $miso_x $top_y] -buffer_name miso_fanout
}

set miso_pins [get_pins {u_core/u_spi/miso_reg*/CLK u_core/u_spi/miso_en_reg*/CLK}]
set trunk_loads {}
foreach pin [net_loads [output_net $root]] {
    if {$pin ni $miso_pins} {
        lappend trunk_loads $pin
    }
}

# Trunk to the centre
# The tree builder starts its H-tree at the centre of the registers' bounding box, which lies in the middle band,
# so the trunk ends there. It runs straight south from the root buffer, west of the north block's SRAM column
# and over the west end of u_ctx_sts1, then east to that centre, with repeaters at even steps of at most 600 um.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set xs {}
set ys {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    lassign [pin_centre [sta::sta_to_db_pin $pin]] x y
    lappend xs $x
    lappend ys $y
}
set tap_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set tap_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set corners [list [list $root_x $top_y] [list $root_x $tap_y] [list $tap_x $tap_y]]
proc trunk_point {corners distance} {
    foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
        lassign $start x0 y0
        lassign $end x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length && $length > 0} {
            set fraction [expr {$distance / $length}]
            return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lindex $corners end]
}
set trunk_length [expr {($top_y - $tap_y) + abs($tap_x - $root_x)}]
set segments [expr {int(ceil($trunk_length / 600.0))}]
set step [expr {$trunk_length / $segments}]
lappend trunk [add_buffer clk_trunk [trunk_point $corners $step] [output_net $root] $trunk_loads]
for {set index 2} {$index <= $segments} {incr index} {
    lappend trunk [add_buffer clk_trunk [trunk_point $corners [expr {$index * $step}]] [output_net [lindex $trunk end]]]
}
set tap_net [output_net [lindex $trunk end]]
foreach inst $trunk {
    set box [$inst getBBox]
    puts [format "Clock trunk: %-18s at %7.1f %7.1f drives %s" [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [[output_net $inst] getName]]
}

# Trees
# Only the listed nets get a tree, so the trunk keeps its buffers. Each clock gate's output is listed too.
set clock_nets [list [$tap_net getName]]
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
foreach pad {u_pad_rx_clk u_pad_tx_clk} {
    lappend clock_nets [[[[$block findInst $pad] findITerm p2c] getNet] getName]
}
# The clock gates and SRAMs share one tree of their own. Left to the default clustering, it hung three slot-map
# gates 1,100 um apart on one leaf, and their registers came 1.2 ns after the mean, so CTS_ARGS keeps its
# clusters to two within 100 um.
clock_tree_synthesis -clk_nets [join $clock_nets " "] {*}$::env(CTS_ARGS)

# Tree buffers nearer their loads
# The H-tree spreads its branch points evenly over the core, but the registers crowd into the middle band and the
# SRAMs hold none, so a branch point pushed off an SRAM can drive leaf buffers 1,000 um away with 1 ns of slew.
# From the leaves up, each buffer of the clk tree whose loads reach more than 300 um from it moves to the median
# of its loads and its driver, or halfway to its one load. Legalisation follows in the detailed placement below.
set tree_buffers {}
set queue [list $tap_net]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $::env(CTS_BUFFERS) && [output_net $inst] ne "NULL"} {
            lappend tree_buffers $inst
            lappend queue [output_net $inst]
        }
    }
}
set moved 0
foreach inst [lreverse $tree_buffers] {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    lassign [pin_centre [$inst findITerm X]] here_x here_y
    set xs {}
    set ys {}
    set reach 0
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_centre $iterm] x y
            lappend xs $x
            lappend ys $y
            set reach [expr {max($reach, abs($x - $here_x) + abs($y - $here_y))}]
        }
    }
    if {$driver eq "NULL" || $reach <= 300} {
        continue
    }
    lassign [pin_centre $driver] driver_x driver_y
    if {[llength $xs] == 1} {
        set x [expr {([lindex $xs 0] + $driver_x) / 2}]
        set y [expr {([lindex $ys 0] + $driver_y) / 2}]
    } else {
        set xs [lsort -real [concat $xs $driver_x]]
        set ys [lsort -real [concat $ys $driver_y]]
        set x [lindex $xs [expr {[llength $xs] / 2}]]
        set y [lindex $ys [expr {[llength $ys] / 2}]]
    }
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    incr moved
}
puts "Clock tree: $moved buffers moved nearer their loads"

# SRAM clock pins
# The tree builder hung both clock pins of u_ctx_sts1 on a branch net, 400 um from its buffer, and they saw
# 0.63 ns of slew at the slow corner against the SRAM's 0.595 ns limit. The clock pins that one net brings to an
# SRAM from a driver farther than 60 um away get a buffer beside them, as the tree gave the other SRAMs.
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set groups {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && [string match *CLK [[$iterm getMTerm] getName]] && $net ne "NULL"} {
            dict lappend groups [$net getName] $iterm
        }
    }
    dict for {name iterms} $groups {
        set driver [[$block findNet $name] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [pin_centre $driver] driver_x driver_y
        set x 0.0
        set y 0.0
        foreach iterm $iterms {
            lassign [pin_centre $iterm] pin_x pin_y
            set x [expr {$x + $pin_x / [llength $iterms]}]
            set y [expr {$y + $pin_y / [llength $iterms]}]
        }
        if {abs($x - $driver_x) + abs($y - $driver_y) <= 60} {
            continue
        }
        set pins {}
        foreach pin [get_pins -of_objects [get_nets $name]] {
            if {[sta::sta_to_db_pin $pin] in $iterms} {
                lappend pins $pin
            }
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -net $name -load_pins $pins -location [list $x $y] -buffer_name clksram
        incr sram_buffers
    }
}
puts "SRAM clock pins: $sram_buffers buffers beside SRAMs far from their tree buffer"

# Leaf clusters
# The tree builder gives a gated clock of a dozen registers two leaf nets however far apart the registers lie:
# the slot map's settings registers spread over up to 400 x 800 um, and their clock pins saw up to 580 ps of
# slew at the typical corner (runs/signoff.rst). The clock pins of a leaf net whose driver and loads span more
# than 150 um go in clusters of at most 8 within 60 um of the one farthest from the driver, each behind a buffer
# at its centre.
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc split_leaf {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $::env(CTS_BUFFERS)} {
            dict set sinks $iterm [pin_centre $iterm]
        }
    }
    if {[dict size $sinks] < 2 || [dict size $sinks] != [llength [$net getITerms]] - 1} {
        return 0
    }
    set origin [pin_centre $driver]
    set xs [concat [lindex $origin 0] [lmap {iterm xy} $sinks {lindex $xy 0}]]
    set ys [concat [lindex $origin 1] [lmap {iterm xy} $sinks {lindex $xy 1}]]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= 150} {
        return 0
    }
    set sta_pins {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        dict set sta_pins [sta::sta_to_db_pin $pin] $pin
    }
    set added 0
    while {[dict size $sinks]} {
        set far ""
        dict for {iterm xy} $sinks {
            if {$far eq "" || [distance $xy $origin] > [distance [dict get $sinks $far] $origin]} {
                set far $iterm
            }
        }
        set near {}
        dict for {iterm xy} $sinks {
            set gap [distance $xy [dict get $sinks $far]]
            if {$gap <= 60} {
                lappend near [list $gap $iterm]
            }
        }
        set cluster [lmap pair [lrange [lsort -real -index 0 $near] 0 7] {lindex $pair 1}]
        set centre [list 0 0]
        foreach iterm $cluster {
            lassign [dict get $sinks $iterm] x y
            set centre [list [expr {[lindex $centre 0] + $x / [llength $cluster]}] [expr {[lindex $centre 1] + $y / [llength $cluster]}]]
            dict unset sinks $iterm
        }
        # The last cluster stays on the driver when it lies beside it.
        if {![dict size $sinks] && [distance $centre $origin] <= 60} {
            break
        }
        set pins [lmap iterm $cluster {dict get $sta_pins $iterm}]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $pins -location $centre -buffer_name clkleaf
        incr added
    }
    return $added
}
set leaf_nets {}
foreach pin [all_registers -clock_pins] {
    dict set leaf_nets [[sta::sta_to_db_pin $pin] getNet] 1
}
set leaf_buffers 0
foreach net [dict keys $leaf_nets] {
    if {$net ne "NULL"} {
        incr leaf_buffers [split_leaf $net]
    }
}
puts "Leaf clusters: $leaf_buffers buffers on clock nets whose driver and registers span more than 150 um"

# Trunk width
# Clock wires are twice the minimum width and spacing from the clk pad down the trunk to the centre's net, and
# on the nets of the two buffer levels below it.
proc buffer_outputs {net} {
    set outputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $::env(CTS_BUFFERS)} {
            lappend outputs [output_net $inst]
        }
    }
    return $outputs
}

set wide_nets {}
set net [$pad_pin getNet]
while {$net ne $tap_net} {
    lappend wide_nets $net
    set net [lindex [buffer_outputs $net] 0]
    if {$net eq ""} {
        error "the trunk from the clk pad does not reach the centre buffer"
    }
}
set level_nets [list $tap_net]
for {set level 0} {$level <= 2} {incr level} {
    lappend wide_nets {*}$level_nets
    set level_nets [concat {*}[lmap net $level_nets {buffer_outputs $net}]]
}

# The line clocks get the rule on their pad nets, on each chain of single buffers below the pad, and on the
# nets of the buffers that each chain drives.
foreach pad {u_pad_rx_clk u_pad_tx_clk} {
    set pad_net [[[$block findInst $pad] findITerm p2c] getNet]
    lappend wide_nets $pad_net
    foreach net [buffer_outputs $pad_net] {
        lappend wide_nets $net
        while {[llength [set below [buffer_outputs $net]]] == 1} {
            set net [lindex $below 0]
            lappend wide_nets $net
        }
        lappend wide_nets {*}$below
    }
}

create_ndr -name clock_trunk -width "*2" -spacing "*2"
foreach net $wide_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    puts "Clock trunk: [$net getName] at twice the width and spacing"
}

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Forwarded clock
# With both corners in one session, tx_clk_out's latency mixes them (slow data against a fast strobe), so repair
# would pad the transmit bus for hold misses that no single corner has. Its ports are timed one corner at a
# time by flow/forwarded_clock.tcl instead.
set_false_path -to [get_ports {tx_data[*] tx_spe[*] tx_j1[*]}]

# Timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
# One pass of hold repair leaves long misses part mended, such as the SPI inputs, so it runs until none is left.
for {set pass 1} {$pass <= 4} {incr pass} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    if {[sta::worst_slack -min] >= 0.0} {
        break
    }
}

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Figures
estimate_parasitics -placement
source flow/report.tcl
report_slack cts
report_cells cts
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -corner fast -path_delay min -group_path_count 5 -format end

write_db $::env(STAGE_OUTPUT)
