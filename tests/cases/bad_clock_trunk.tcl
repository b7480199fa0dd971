# Made-up clock trunks on the placed database for the clock-trunk check, wired by hand. The clk trunk has a root
# buffer below the pad and two branch buffers. The pad's net and the north branch are drawn at twice minimum
# width and spacing, the root's trunk at minimum width, and the south branch's rule keeps minimum spacing. The
# rx_clk trunk has a root and one branch buffer, with the root's net at minimum width.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {name x y} {
    global block buffer
    set inst [odb::dbInst_create $block $buffer $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Buffers
set pad_pin [[$block findInst u_pad_clk] findITerm p2c]
set pad_net [$pad_pin getNet]
lassign [centre [$pad_pin getBBox]] pad_x pad_y
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set root [add_buffer clock_trunk_root $pad_x [expr {$pad_y - [ord::microns_to_dbu 60]}]]
set north [add_buffer clock_trunk_north [expr {[$core xMin] + [ord::microns_to_dbu 40]}] [expr {$middle + [ord::microns_to_dbu 400]}]]
set south [add_buffer clock_trunk_south [expr {[$core xMin] + [ord::microns_to_dbu 40]}] [expr {$middle - [ord::microns_to_dbu 400]}]]

# Registers split between the branches by height
set trunk [odb::dbNet_create $block clock_trunk]
set north_net [odb::dbNet_create $block clock_branch_north]
set south_net [odb::dbNet_create $block clock_branch_south]
foreach iterm [$pad_net getITerms] {
    if {$iterm eq $pad_pin} continue
    set target [expr {[lindex [centre [[$iterm getInst] getBBox]] 1] > $middle ? $north_net : $south_net}]
    $iterm disconnect
    $iterm connect $target
}
[$root findITerm A] connect $pad_net
[$root findITerm X] connect $trunk
[$north findITerm A] connect $trunk
[$north findITerm X] connect $north_net
[$south findITerm A] connect $trunk
[$south findITerm X] connect $south_net

# Rules: one at twice width and spacing, one at twice width only
proc make_rule {name spacing_factor} {
    global block tech
    set rule [odb::dbTechNonDefaultRule_create $block $name]
    foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
        set layer [$tech findLayer $layer_name]
        set layer_rule [odb::dbTechLayerRule_create $rule $layer]
        $layer_rule setWidth [expr {2 * [$layer getMinWidth]}]
        $layer_rule setSpacing [expr {$spacing_factor * [$layer getSpacing]}]
    }
    return $rule
}
set double [make_rule trunk_double 2]
set wide_only [make_rule trunk_wide_only 1]

# Wires, one path with corners on one layer for each net
proc draw {net layer_name rule points} {
    global tech
    set layer [$tech findLayer $layer_name]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    if {$rule eq "NULL"} {
        $encoder newPath $layer ROUTED
    } else {
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    }
    foreach {x y} $points {
        $encoder addPoint $x $y
    }
    $encoder end
}

lassign [centre [[$root findITerm A] getBBox]] root_x root_y
lassign [centre [[$north findITerm A] getBBox]] north_x north_y
lassign [centre [[$south findITerm A] getBBox]] south_x south_y
set east [expr {[$core xMin] + [ord::microns_to_dbu 600]}]

$pad_net setNonDefaultRule $double
draw $pad_net Metal4 $double [list $pad_x $pad_y $pad_x $root_y $root_x $root_y]

$trunk setNonDefaultRule $double
draw $trunk Metal4 NULL [list $root_x $root_y $root_x $north_y $north_x $north_y $north_x $south_y $south_x $south_y]

$north_net setNonDefaultRule $double
draw $north_net Metal5 $double [list $north_x $north_y $east $north_y]

$south_net setNonDefaultRule $wide_only
draw $south_net Metal5 $wide_only [list $south_x $south_y $east $south_y]

# rx_clk: root beside the pad, one branch buffer east of it driving the pad's registers
set rx_pin [[$block findInst u_pad_rx_clk] findITerm p2c]
set rx_net [$rx_pin getNet]
lassign [centre [$rx_pin getBBox]] rx_x rx_y
set rx_root [add_buffer rx_clock_root [expr {[$core xMin] + [ord::microns_to_dbu 40]}] $rx_y]
set rx_branch [add_buffer rx_clock_branch [expr {[$core xMin] + [ord::microns_to_dbu 240]}] $rx_y]
set rx_trunk [odb::dbNet_create $block rx_clock_trunk]
set rx_branch_net [odb::dbNet_create $block rx_clock_branch]
foreach iterm [$rx_net getITerms] {
    if {$iterm eq $rx_pin} continue
    $iterm disconnect
    $iterm connect $rx_branch_net
}
[$rx_root findITerm A] connect $rx_net
[$rx_root findITerm X] connect $rx_trunk
[$rx_branch findITerm A] connect $rx_trunk
[$rx_branch findITerm X] connect $rx_branch_net

lassign [centre [[$rx_root findITerm A] getBBox]] rx_root_x rx_root_y
lassign [centre [[$rx_branch findITerm A] getBBox]] rx_branch_x rx_branch_y
set rx_east [expr {[$core xMin] + [ord::microns_to_dbu 600]}]

$rx_net setNonDefaultRule $double
draw $rx_net Metal5 $double [list $rx_x $rx_y $rx_root_x $rx_y $rx_root_x $rx_root_y]

$rx_trunk setNonDefaultRule $double
draw $rx_trunk Metal5 NULL [list $rx_root_x $rx_root_y $rx_branch_x $rx_root_y $rx_branch_x $rx_branch_y]

$rx_branch_net setNonDefaultRule $double
draw $rx_branch_net Metal5 $double [list $rx_branch_x $rx_branch_y $rx_east $rx_branch_y]

write_db $::env(BAD_DATABASE)
