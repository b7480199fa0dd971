# Clock trees: an own clk trunk from the north pad to the middle band, trees below it, timing repair
source flow/open.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Output net of a buffer that insert_buffer placed
proc output_net {name} {
    return [[[[ord::get_db_block] findInst $name] findITerm X] getNet]
}

# Every load of a net, as STA pins
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [sta::db_pin_to_sta $iterm]
        }
    }
    return $loads
}

set core [$block getCoreArea]
set core_centre [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
set trunk_buffer sg13g2_buf_16

# Middle band
# It lies between the two context SRAMs, so its centre is found from them.
set context {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_ctx_* [$inst getName]]} {
        lappend context $inst
    }
}
set band_low [microns [tcl::mathfunc::min {*}[lmap inst $context {[$inst getBBox] yMax}]]]
set band_high [microns [tcl::mathfunc::max {*}[lmap inst $context {[$inst getBBox] yMin}]]]
set band_centre [expr {($band_low + $band_high) / 2}]

# Root buffer
# It sits in the top row straight below the clk pad's core pin.
set pad_pin [[$block findInst u_pad_clk] findITerm p2c]
set pad_net [$pad_pin getNet]
set trunk_x [microns [expr {([[$pad_pin getBBox] xMin] + [[$pad_pin getBBox] xMax]) / 2}]]
set top_y [expr {[microns [$core yMax]] - 10}]
insert_buffer -buffer_cell $trunk_buffer -net [$pad_net getName] -location [list $trunk_x $top_y] \
    -buffer_name clk_root -net_name clk_root
set root_net [output_net clk_root]

# MISO branch
# The MISO data and enable registers stay on the root buffer's own net, about 0.5 ns after the pad, so that
# spi_miso meets its output budget. The rest of the clock goes down the trunk.
set miso_pins [get_pins {u_core/u_spi/miso_reg*/CLK u_core/u_spi/miso_en_reg*/CLK}]
set trunk_loads {}
foreach pin [net_loads $root_net] {
    if {$pin ni $miso_pins} {
        lappend trunk_loads $pin
    }
}

# Trunk down the west strip
# Repeaters at even steps carry the clock from the root to the centre of the middle band.
set trunk_length [expr {($top_y - $band_centre) + abs($core_centre - $trunk_x)}]
set segments 4
set step [expr {$trunk_length / $segments}]
set trunk_nets [list [$pad_net getName] [$root_net getName]]
insert_buffer -buffer_cell $trunk_buffer -net [$root_net getName] -load_pins $trunk_loads \
    -location [list $trunk_x [expr {$top_y - $step}]] -buffer_name clk_trunk_1 -net_name clk_trunk_1
lappend trunk_nets [[output_net clk_trunk_1] getName]
for {set index 2} {$index < $segments} {incr index} {
    set y [expr {$top_y - $index * $step}]
    set x $trunk_x
    if {$y < $band_centre} {
        set x [expr {$trunk_x + ($band_centre - $y)}]
        set y $band_centre
    }
    insert_buffer -buffer_cell $trunk_buffer -net [lindex $trunk_nets end] \
        -location [list $x $y] -buffer_name clk_trunk_$index -net_name clk_trunk_$index
    lappend trunk_nets [[output_net clk_trunk_$index] getName]
}

# Centre buffer
# The tree below it reaches the middle band and runs back out to the north and south blocks.
insert_buffer -buffer_cell $trunk_buffer -net [lindex $trunk_nets end] \
    -location [list $core_centre $band_centre] -buffer_name clk_centre -net_name clk_tap
set tap_net [output_net clk_centre]
lappend trunk_nets [$tap_net getName]
foreach name {clk_root clk_trunk_1 clk_trunk_2 clk_trunk_3 clk_centre} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        puts [format "Clock trunk: %-12s at %7.1f %7.1f" $name [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]]]
    }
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
clock_tree_synthesis -clk_nets $clock_nets {*}$::env(CTS_ARGS)

write_db $::env(STAGE_OUTPUT)
