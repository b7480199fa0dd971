# Core utilization of the routed database named by DATABASE

# The floorplan sets the core width for 52% from the synthesized cells with their scan flops and 18% of growth
# for the clock tree and repairs. Cells are about two thirds of the used area, so a growth anywhere from 3% to
# 33% moves utilization by up to 4.5 points, and rounding the width to 12 um adds half a point.
set target 52.0
set tolerance 5.0

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    puts "Utilization: FAIL (no database: set DATABASE to a routed .odb)"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Fill and decap cells (class CORE SPACER) serve no function and are left out
set cell_area 0.0
set cells 0
set macro_area 0.0
set macros 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        incr macros
    } elseif {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + [area $master]}]
        incr cells
    } else {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0 || $cells == 0 || $macros == 0 || $unplaced} {
    puts [format "Utilization: FAIL (cannot judge: core %.0f um2, %d cells, %d macros, %d unplaced)" $core_area $cells $macros $unplaced]
    exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]
puts [format "Cells %d, %.0f um2; macros %d, %.0f um2; core %.1f x %.1f um, %.0f um2" $cells $cell_area $macros $macro_area \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
if {$utilization < $low || $utilization > $high} {
    puts [format "Utilization: FAIL %.1f%%, outside %.0f%% to %.0f%%, in %s" $utilization $low $high $::env(DATABASE)]
    exit 1
}
puts [format "Utilization: PASS %.1f%%, within %.0f%% to %.0f%%, in %s" $utilization $low $high $::env(DATABASE)]
