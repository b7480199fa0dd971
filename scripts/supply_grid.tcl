# Supply wires and vias of the database named by DATABASE, written to GRID as tab-separated lines in microns:
#   wire NET LAYER X0 Y0 X1 Y1
#   via NET BOTTOM TOP X0 Y0 X1 Y1 CUTS
if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    puts "Supply grid: FAIL (no database: set DATABASE to the routed .odb)"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

set out [open $::env(GRID) w]
set wires 0
set vias 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $out [join [list wire [$net getName] [[$box getTechLayer] getName] {*}[microns $box]] \t]
                incr wires
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            set cuts 0
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getType] eq "CUT"} {
                    incr cuts
                }
            }
            puts $out [join [list via [$net getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
                {*}[microns $box] $cuts] \t]
            incr vias
        }
    }
}
close $out
if {$wires == 0 || $vias == 0} {
    puts "Supply grid: FAIL ($wires wires and $vias vias on supply nets)"
    exit 1
}
puts "Supply grid: $wires wires and $vias vias written to $::env(GRID)"
