# Smaller buffers in the clk tree and no dummy loads, at one corner: power at the typical corner, which also
# chooses the sizes, and slack, clock arrival and slew at the slow or fast corner with those sizes

set corner $::env(POWER_CORNER)
foreach file $::env(POWER_LIB_FILES) {
    read_liberty $file
}
read_db $::env(POWER_ODB)
set divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
read_sdc constraints/hopt_chip_func.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance pF -resistance kOhm
set scene [sta::cmd_scene]
set out [open $::env(POWER_OUT) w]

proc plain {object} {
    return [string map {\\ {}} [get_full_name $object]]
}
proc figure {name value} {
    puts $::out "FIGURE $::corner $name $value"
    puts "FIGURE $::corner $name $value"
}

# The clk tree below its root and trunk, leaves first
set tree {}
set level 0
set nets [list [get_nets -of_objects [get_pins u_pad_clk/p2c]]]
while {[llength $nets]} {
    incr level
    set next {}
    foreach net $nets {
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set inst [get_cells -of_objects $pin]
            set cell [get_property $inst ref_name]
            if {![regexp {^sg13g2_(buf|inv)_\d+$|lgcp} $cell]} {
                continue
            }
            lappend tree [list $level $inst]
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                lappend next [get_nets -of_objects $output]
            }
        }
    }
    set nets $next
}
set buffers {}
set dummies {}
foreach entry [lsort -integer -decreasing -index 0 $tree] {
    set inst [lindex $entry 1]
    set name [plain $inst]
    if {[string match clkload* $name]} {
        lappend dummies $inst
    } elseif {[string match sg13g2_buf_* [get_property $inst ref_name]] && ![regexp {^(clk_root|u_core/clk_trunk)} $name]} {
        lappend buffers $inst
    }
}
puts "clk tree: [llength $tree] cells, [llength $buffers] buffers to size, [llength $dummies] dummy loads"

set clock_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock == 1"]
set registers [all_registers -clock clk -edge_triggered -cells]
proc clock_figures {tag} {
    set arrivals {}
    set slew 0.0
    foreach pin $::clock_pins {
        lappend arrivals [get_property $pin arrival_max_rise]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    figure ${tag}_arrival_mean_ns [format %.3f $mean]
    figure ${tag}_arrival_min_ns [format %.3f [tcl::mathfunc::min {*}$arrivals]]
    figure ${tag}_arrival_max_ns [format %.3f [tcl::mathfunc::max {*}$arrivals]]
    figure ${tag}_clock_pin_slew_max_ns [format %.3f $slew]
    figure ${tag}_setup_wns_ns [format %.3f [sta::worst_slack -max]]
    figure ${tag}_hold_wns_ns [format %.3f [sta::worst_slack -min]]
}
proc tree_power {tag} {
    set tree 0.0
    foreach entry $::tree {
        set tree [expr {$tree + [lindex [sta::instance_power [lindex $entry 1] $::scene] 3]}]
    }
    set flops 0.0
    foreach inst $::registers {
        set flops [expr {$flops + [lindex [sta::instance_power $inst $::scene] 3]}]
    }
    figure ${tag}_tree_mw [format %.3f [expr {$tree * 1e3}]]
    figure ${tag}_registers_mw [format %.3f [expr {$flops * 1e3}]]
}

if {$corner eq "typ"} {
    namespace eval ::so {}
    source $::env(POWER_ACTIVITY)
    tree_power before
}
clock_figures before

# Register inputs' setup slack, for the timing of clock-gate enables
if {$corner eq "slow"} {
    set table [open $::env(POWER_SLACK) w]
    puts $table "instance\tsetup_slack_ns"
    foreach inst [all_registers -cells] {
        set pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == D"]
        if {[llength $pin]} {
            puts $table "[plain $inst]\t[get_property $pin slack_max]"
        }
    }
    close $table
}
# Sizes
# At the typical corner each buffer, leaves first, takes the smallest size whose loads see at most the target
# slew. A second pass grows a buffer whose loads went over it once the buffers above it had shrunk.
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc load_slew {inst} {
    set slew 0.0
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    return $slew
}
if {$corner eq "typ"} {
    set target $::env(POWER_SLEW_NS)
    foreach inst $buffers {
        foreach size $sizes {
            replace_cell $inst [lindex [get_lib_cells */$size] 0]
            if {[load_slew $inst] <= $target} {
                break
            }
        }
    }
    for {set pass 1} {$pass <= 4} {incr pass} {
        set grown 0
        foreach inst $buffers {
            set index [lsearch $sizes [get_property $inst ref_name]]
            while {[load_slew $inst] > $target && $index < [llength $sizes] - 1} {
                incr index
                replace_cell $inst [lindex [get_lib_cells */[lindex $sizes $index]] 0]
                incr grown
            }
        }
        puts "sizes: pass $pass grew $grown buffers"
        if {!$grown} {
            break
        }
    }
    set swaps [open $::env(POWER_SWAPS) w]
    foreach inst $buffers {
        puts $swaps "[plain $inst] [get_property $inst ref_name]"
    }
    close $swaps
} else {
    set swaps [open $::env(POWER_SWAPS)]
    foreach line [split [string trim [read $swaps]] \n] {
        lassign $line name cell
        set inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $inst] != 1} {
            error "no single cell $name"
        }
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    }
    close $swaps
}

# Dummy loads
foreach inst $dummies {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        disconnect_pin [get_nets -of_objects $pin] $pin
    }
}

set counts {}
foreach inst $buffers {
    dict incr counts [get_property $inst ref_name]
}
dict for {cell count} $counts {
    figure after_count_$cell $count
}
if {$corner eq "typ"} {
    tree_power after
}
clock_figures after

close $out
puts "WHAT-IF FINISHED"
