# Power of a final database at the workload, by instance, with the clock network and the connectivity behind it

foreach file $::env(POWER_LIB_FILES) {
    read_liberty $file
}
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Parasitics and port conditions
# The extraction names its hierarchy with |, and STA's divider must match while it is read.
set divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
source constraints/hopt_chip_board.sdc
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Activity of the workload on every pin
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
report_activity_annotation

proc plain {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

# Power of every instance
set out $::env(POWER_OUT)
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[string match sg13g2_fill* $cell] || [string match sg13g2_decap* $cell] || [string match sg13g2_antenna* $cell]} {
        continue
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    puts $table [join [list [plain $inst] $cell $internal $switching $leakage] \t]
}
close $table

# Clock gates' enables and outputs at the workload, as the activity gives them
set table [open $out/gates.tsv w]
puts $table "instance\tenable_density\tenable_duty\tclock_density"
foreach inst [get_cells -hierarchical *] {
    if {[string match sg13g2_*lgcp* [get_property $inst ref_name]]} {
        set name [string map {/ .} [plain $inst]]
        puts $table [join [list [plain $inst] {*}$::so::activity($name.GATE) [lindex $::so::activity($name.GCLK) 0]] \t]
    }
}
close $table

# Register power with the clock alone
# Data, scan and reset pins are set still, so that what is left of each register's internal power is what its
# clock pin costs on every edge, whether the register loads or holds.
set registers {}
foreach inst [all_registers -cells] {
    if {[string match sg13g2_*df* [get_property $inst ref_name]]} {
        lappend registers $inst
    }
}
# Each new activity drops the propagated ones, so every duty is read before the first is set.
set still {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {![get_property $pin is_register_clock]} {
            lappend still $pin [lindex [get_property $pin activity] 1]
        }
    }
}
foreach {pin duty} $still {
    sta::set_power_pin_activity $pin 0 $duty
}
set table [open $out/registers.tsv w]
puts $table "instance\tcell\tclock_internal_w"
foreach inst $registers {
    puts $table [join [list [plain $inst] [get_property $inst ref_name] [lindex [sta::instance_power $inst $scene] 0]] \t]
}
close $table

# Groups
# Registers and clock-network instances are found as sign-off finds them, with the functional mode's clocks
# defined after the power is computed without them.
read_sdc constraints/hopt_chip_func.sdc
set_propagated_clock [all_clocks]
set table [open $out/groups.tsv w]
puts $table "instance\tgroup\tclocks"
foreach inst [all_registers -cells] {
    set clocks {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            lappend clocks {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
        }
    }
    puts $table [join [list [plain $inst] register [join [lsort -unique $clocks] ,]] \t]
}
set clock_cells {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks]} {
        dict set clock_cells [plain [$pin instance]] 1
        puts $table [join [list [plain [$pin instance]] clock [join [lsort -unique [lmap clock $clocks {get_name $clock}]] ,]] \t]
    }
}
close $table

# Connectivity: each signal net with its driver and loads, and for clock nets their capacitance
set sta_nets {}
foreach net [get_nets -hierarchical *] {
    dict set sta_nets [plain $net] $net
}
set table [open $out/nets.tsv w]
puts $table "net\twire_f\tpin_f\tdriver\tloads"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [string map {\\ {}} [$net getName]]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [string map {\\ {}} [[$iterm getInst] getName]]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[$iterm isInputSignal]} {
            lappend loads $inst:[[$iterm getMTerm] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver port:[$bterm getName]
        } else {
            lappend loads port:[$bterm getName]
        }
    }
    set wire ""
    set pins ""
    if {[dict exists $clock_cells $driver]} {
        set sta_net [dict get $sta_nets $name]
        set wire [$sta_net wire_capacitance $scene max]
        set pins [$sta_net pin_capacitance $scene max]
    }
    puts $table [join [list $name $wire $pins $driver [join $loads " "]] \t]
}
close $table

# Area and input capacitance of the cells that a change to the clock network would use or remove
set table [open $out/cells.tsv w]
puts $table "cell\tarea_um2"
foreach cell {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_slgcp_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1} {
    puts $table "$cell\t[get_property [lindex [get_lib_cells */$cell] 0] area]"
}
close $table
set table [open $out/pins.tsv w]
puts $table "cell\tpin\tcapacitance_f"
foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4
              sg13g2_inv_8 sg13g2_inv_16 sg13g2_slgcp_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dlygate4sd3_1} {
    foreach pin [get_lib_pins */$cell/*] {
        if {[get_property $pin direction] eq "input"} {
            puts $table [join [list $cell [get_name $pin] [expr {[get_property $pin capacitance] * 1e-12}]] \t]
        }
    }
}
close $table
puts "POWER TABLES WRITTEN"
