# Routing tracks, macros placed from the data flow, halos and channel blockages
source flow/open.tcl
source flow/make_tracks.tcl

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_centre [expr {($core_left + $core_right) / 2}]
set site_width 0.48
set row_height 3.78
set halo 20
set logic_row 120
set back_to_back [expr {2 * $halo}]

# Finds one SRAM by its master and instance name
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master named $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_height {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Places a macro centred across the core with its lower edge at bottom, snapped to sites and to rows by floor or ceil, and returns the edge that was snapped
proc place_centred {inst bottom orientation rounding} {
    global core_centre core_left core_bottom site_width row_height
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set x [expr {$core_left + $site_width * round(($core_centre - $width / 2 - $core_left) / $site_width)}]
    set rows [tcl::mathfunc::$rounding [expr {($bottom - $core_bottom) / $row_height}]]
    set y [expr {$core_bottom + $row_height * $rows}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    return [expr {$rounding eq "floor" ? $y : $y + [macro_height $inst]}]
}

set two_port RM_IHPSG13_2P_256x32_c2_bm_bist
set single_256 RM_IHPSG13_1P_256x32_c2_bm_bist
set single_512 RM_IHPSG13_1P_512x32_c2_bm_bist

# North block
# Traces and overhead stores stack in one centred column. Each pair faces across a logic row: the upper macro in R0 with its pins down, the lower in MX with its pins up.
set top $core_top
foreach {upper lower} [list \
    [find_macro $single_512 *u_trace_exp0*] [find_macro $single_512 *u_trace_exp1*] \
    [find_macro $single_512 *u_trace_rx0*] [find_macro $single_512 *u_trace_rx1*] \
    [find_macro $single_256 *u_poh_live*] [find_macro $single_256 *u_poh_accepted*]] {
    set upper_bottom [place_centred $upper [expr {$top - [macro_height $upper]}] R0 floor]
    set lower_bottom [place_centred $lower [expr {$upper_bottom - $logic_row - [macro_height $lower]}] MX floor]
    set top [expr {$lower_bottom - $back_to_back}]
}

# North bound of the middle band, pins down into it
set context_north [find_macro $two_port *u_ctx_sts1*]
place_centred $context_north [expr {$top - [macro_height $context_north]}] R0 floor

# South block
# The multiframe table faces a logic row along the core's south edge, which it shares with the delay tracker. The counters pair up above it.
set multiframe [find_macro $single_256 *u_mframe*]
set top [place_centred $multiframe [expr {$core_bottom + $logic_row}] R0 ceil]
set live [find_macro $single_256 *u_cnt_live*]
set top [place_centred $live [expr {$top + $back_to_back}] MX ceil]
set snapshot [find_macro $single_256 *u_cnt_snap*]
set top [place_centred $snapshot [expr {$top + $logic_row}] R0 ceil]

# South bound of the middle band, pins up into it
set context_south [find_macro $two_port *u_ctx_multi*]
place_centred $context_south [expr {$top + $back_to_back}] MX ceil

# Pins on the routing grid
# An SRAM's signal pins are 0.26 um tall on Metal2 at its lower edge. In R0 a row-aligned macro has a 0.42 um
# track at each pin's edge. A mirrored macro's pins lie at its height less the pin, and the 256x32 macros are
# 118.78 um high, 0.34 um over a multiple of the track pitch, so no horizontal track crosses their pins and the
# detailed router finds no access to them (DRT-0418). Such a macro moves up until a track runs through its pins'
# centre; the logic row above it, which its pins face, is 120 um.
set track_pitch 0.42
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MX"} {
        continue
    }
    set pin_low {}
    set pin_high {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        set pin_low [ord::dbu_to_microns [$box yMin]]
        set pin_high [ord::dbu_to_microns [$box yMax]]
        break
    }
    set track_below [expr {$track_pitch * floor(($pin_low - $core_bottom) / $track_pitch) + $core_bottom}]
    if {$pin_high >= $track_below + $track_pitch || abs($pin_low - $track_below) < 0.001} {
        continue
    }
    set centre [expr {($pin_low + $pin_high) / 2}]
    set shift [expr {$track_below + $track_pitch - $centre}]
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + [ord::microns_to_dbu $shift]}]
    $inst setPlacementStatus FIRM
    puts "[$inst getName]: moved up [format %.3f $shift] um so that a track crosses its pins"
}

# Macro legality
# Every SRAM lies inside the core in R0 or MX, and no two come within two halos of each other.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set clearance [expr {[ord::microns_to_dbu $halo] - 1}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] is in [$inst getOrient] or outside the core"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] - $clearance < [$near xMax] + $clearance && [$near xMin] - $clearance < [$box xMax] + $clearance
            && [$box yMin] - $clearance < [$near yMax] + $clearance && [$near yMin] - $clearance < [$box yMax] + $clearance} {
            error "[$inst getName] comes within two halos of [$other getName]"
        }
    }
}

# Halos
# Rows are cut around each macro, and a hard blockage covers the halo too, since cut_rows keeps a row that reaches only partly into it.
cut_rows -halo_width_x $halo -halo_width_y $halo
set reach [ord::microns_to_dbu $halo]
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
}

# Channels
# The strips beside the two-port macros, about 186 um wide between the core's edge and the halo, carry every
# wire between the middle band and the north and south blocks, the line buses and the clock trunk. They hold no
# rows and a hard blockage: without rows the grid draws no follow-pins there, and so no via stacks from the
# TopMetal1 straps, which took a quarter of the strips' vertical tracks on Metal2 and Metal4.
set strips {}
foreach inst [list $context_north $context_south] {
    set box [$inst getBBox]
    set low [expr {[$box yMin] - $reach}]
    set high [expr {[$box yMax] + $reach}]
    foreach {left right} [list [$core xMin] [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] [$core xMax]] {
        if {$right > $left} {
            odb::dbBlockage_create $block $left $low $right $high
            lappend strips [list $left $low $right $high]
        }
    }
}
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach strip $strips {
        lassign $strip left low right high
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $high && [$box yMax] > $low} {
            if {[$box xMin] < $left || [$box xMax] > $right} {
                error "row [$row getName] reaches beyond a strip beside a two-port SRAM"
            }
            odb::dbRow_destroy $row
            incr cut
            break
        }
    }
}
puts "Channels: $cut row pieces removed from [llength $strips] strips"

write_db $::env(STAGE_OUTPUT)
