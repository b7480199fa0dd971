# A final database with chain 5 broken: its first flop takes its scan enable from a tie-low cell
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Nets carrying scan_en, through buffers and delay cells
set enable {}
set pending [list [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend enable $net
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate\w*)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
            lappend pending [[[$iterm getInst] findITerm X] getNet]
        }
    }
}

# First flop of the chain, through buffers, delay cells and the head gate with scan_en
set first ""
set pending [list [[[$block findInst u_pad_rx_data_5] findITerm p2c] getNet]]
while {$first eq "" && [llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
            set first $inst
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate\w*)_\d+$} $master]} {
            lappend pending [[$inst findITerm X] getNet]
        } elseif {$pin in {A B} && [regexp {^sg13g2_and2_\d+$} $master]
                  && [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet] in $enable} {
            lappend pending [[$inst findITerm X] getNet]
        }
    }
}
if {$first eq ""} {
    error "no scan flop found after rx_data\[5\]"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_break_tie]
set low [odb::dbNet_create $block scan_break]
[$tie findITerm L_LO] connect $low
[$first findITerm SCE] disconnect
[$first findITerm SCE] connect $low
puts "Chain 5 broken at [$first getName]"

write_db $::env(BAD_DATABASE)
