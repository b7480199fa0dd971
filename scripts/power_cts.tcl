# Power of the clock network and registers of a database after clock-tree synthesis, at the typical corner with
# placement parasitics and the workload's activity on data pins, so that two trees on one placement compare

set ::env(CORNERS) typ
define_corners typ
foreach file $::env(POWER_LIB_FILES) {
    read_liberty -corner typ $file
}
read_db $::env(POWER_ODB)
read_sdc constraints/hopt_chip_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
estimate_parasitics -placement
set scene [sta::cmd_scene]

proc plain {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

# Activity
# Clock pins keep what the clocks give them: the tree's cells and nets differ from the final database's, whose
# names the activity carries.
namespace eval ::so {}
set handle [open $::env(POWER_ACTIVITY)]
while {[gets $handle line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
    }
}
close $handle
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {/ .} [plain $pin]]
    if {[info exists ::so::activity($name)] && ![llength [get_property $pin clocks]]} {
        sta::set_power_pin_activity $pin {*}$::so::activity($name)
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [plain $port]
    if {[info exists ::so::activity($name)] && [get_property $port direction] eq "input"} {
        sta::set_power_input_port_activity $port {*}$::so::activity($name)
    }
}
puts "annotated $annotated pins"

set clock_cells {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] && ![string match sg13g2_IOPad* [get_property [$pin instance] ref_name]]} {
        dict set clock_cells [plain [$pin instance]] [$pin instance]
    }
}
set tree 0.0
set counts {}
dict for {name inst} $clock_cells {
    set tree [expr {$tree + [lindex [sta::instance_power $inst $scene] 3]}]
    dict incr counts [get_property $inst ref_name]
}
set registers 0.0
foreach inst [all_registers -cells] {
    if {[string match sg13g2_*df* [get_property $inst ref_name]]} {
        set registers [expr {$registers + [lindex [sta::instance_power $inst $scene] 3]}]
    }
}
set slew 0.0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock == 1"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
}
puts [format "FIGURE clock_network_mw %.3f" [expr {$tree * 1e3}]]
puts [format "FIGURE registers_mw %.3f" [expr {$registers * 1e3}]]
puts [format "FIGURE clock_pin_slew_max_ns %.3f" $slew]
dict for {cell count} $counts {
    puts "FIGURE count_$cell $count"
}
puts "CTS POWER FINISHED"
