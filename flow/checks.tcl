# Checks that stop the flow

# check_setup lists unconstrained endpoints, unclocked registers, clocks that share a pin, bad generated clocks and loops.
# Only a forwarded clock's own port may stay unconstrained, because its data is the clock.
proc check_constraints {} {
    set forwarded {}
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
            foreach source [get_property $clock sources] {
                lappend forwarded [get_full_name $source]
            }
        }
    }
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set report [utl::redirectStringEnd]
    set problems {}
    foreach line [split $report \n] {
        set item [string trim $line]
        if {$item eq "" || [string match "*unconstrained endpoint*" $item] || $item in $forwarded} continue
        lappend problems $item
    }
    if {[llength $problems]} {
        puts $report
        error "check_setup: [llength $problems] problems"
    }
}

# Every supply pin sits on a net after global_connect, and both core nets form one grid.
proc check_supplies {} {
    global_connect
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        error "$unconnected supply pins are unconnected"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}
