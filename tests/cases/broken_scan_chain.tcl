# A final database with chain 5 broken: its first flop takes its scan enable from a tie-low cell
read_db $::env(DATABASE)
set block [ord::get_db_block]

set net [[[$block findInst u_pad_rx_data_5] findITerm p2c] getNet]
set first ""
while {$first eq ""} {
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set first [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate\w*)_\d+$} $master]} {
            set next [[[$iterm getInst] findITerm X] getNet]
        }
    }
    set net $next
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_break_tie]
set low [odb::dbNet_create $block scan_break]
[$tie findITerm L_LO] connect $low
[$first findITerm SCE] disconnect
[$first findITerm SCE] connect $low
puts "Chain 5 broken at [$first getName]"

write_db $::env(BAD_DATABASE)
