# A final database spoiled for the pinout check: spi_miso's pad removed, rx_j0 moved to the east edge, and
# rx_data[1] and rx_data[2] exchanged
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc place {name x y orient} {
    set inst [$::block findInst $name]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

odb::dbInst_destroy [$block findInst u_pad_spi_miso]

# rx_j0 on the east edge, overlapping tx_data[0] by half, since the check reads positions and not overlaps
foreach name {u_pad IO_BOND_u_pad} {
    set east [$block findInst ${name}_tx_data_0]
    place ${name}_rx_j0 [[$east getBBox] xMin] [expr {[[$east getBBox] yMin] + 40000}] [$east getOrient]
}

foreach name {u_pad IO_BOND_u_pad} {
    set first [$block findInst ${name}_rx_data_1]
    set second [$block findInst ${name}_rx_data_2]
    set first_place [list [[$first getBBox] xMin] [[$first getBBox] yMin] [$first getOrient]]
    set second_place [list [[$second getBBox] xMin] [[$second getBBox] yMin] [$second getOrient]]
    place ${name}_rx_data_1 {*}$second_place
    place ${name}_rx_data_2 {*}$first_place
}

write_db $::env(BAD_DATABASE)
