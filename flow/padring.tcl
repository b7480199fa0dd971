# Pad ring in the plan's order, with the die sized from it and the core from the cells
source flow/open.tcl

# ABC buffers
# They are handed over one by one, since remove_buffers without a list strips every buffer it finds.
if {$::env(REMOVE_ABC_BUFFERS)} {
    set buffers [get_cells * -filter "ref_name =~ sg13g2_buf_*"]
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
}

# Sides, west and east listed north to south, north and south west to east
set west_pads {
    u_pad_rx_data_31 u_pad_rx_data_30 u_pad_rx_data_29 u_pad_rx_data_28 u_pad_rx_data_27 u_pad_rx_data_26 u_pad_rx_data_25 u_pad_rx_data_24
    u_pad_rx_data_23 u_pad_rx_data_22 u_pad_rx_data_21 u_pad_rx_data_20 u_pad_rx_data_19 u_pad_rx_data_18 u_pad_rx_data_17 u_pad_rx_data_16
    u_pad_iovdd_w0 u_pad_vdd_w0 u_pad_vss_w0 u_pad_rx_clk u_pad_rx_j0 u_pad_vss_w1 u_pad_vdd_w1 u_pad_iovss_w0
    u_pad_rx_data_15 u_pad_rx_data_14 u_pad_rx_data_13 u_pad_rx_data_12 u_pad_rx_data_11 u_pad_rx_data_10 u_pad_rx_data_9 u_pad_rx_data_8
    u_pad_rx_data_7 u_pad_rx_data_6 u_pad_rx_data_5 u_pad_rx_data_4 u_pad_rx_data_3 u_pad_rx_data_2 u_pad_rx_data_1 u_pad_rx_data_0
}
set east_pads {
    u_pad_tx_data_31 u_pad_tx_data_30 u_pad_tx_data_29 u_pad_tx_data_28 u_pad_tx_data_27 u_pad_tx_data_26 u_pad_tx_data_25 u_pad_tx_data_24
    u_pad_tx_data_23 u_pad_tx_data_22 u_pad_tx_data_21 u_pad_tx_data_20 u_pad_tx_data_19 u_pad_tx_data_18 u_pad_tx_data_17 u_pad_tx_data_16
    u_pad_iovdd_e0 u_pad_iovss_e0 u_pad_tx_spe_3 u_pad_tx_spe_2 u_pad_tx_spe_1 u_pad_tx_spe_0 u_pad_vdd_e0 u_pad_vss_e0
    u_pad_tx_clk u_pad_tx_clk_out u_pad_vss_e1 u_pad_vdd_e1 u_pad_tx_j1_3 u_pad_tx_j1_2 u_pad_tx_j1_1 u_pad_tx_j1_0
    u_pad_iovss_e1 u_pad_iovdd_e1
    u_pad_tx_data_15 u_pad_tx_data_14 u_pad_tx_data_13 u_pad_tx_data_12 u_pad_tx_data_11 u_pad_tx_data_10 u_pad_tx_data_9 u_pad_tx_data_8
    u_pad_tx_data_7 u_pad_tx_data_6 u_pad_tx_data_5 u_pad_tx_data_4 u_pad_tx_data_3 u_pad_tx_data_2 u_pad_tx_data_1 u_pad_tx_data_0
}
set north_pads {u_pad_spi_sck u_pad_clk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso}
set south_pads {u_pad_rst_n u_pad_scan_en u_pad_test_mode}

# Die height
# The east edge is the longest: its pads, a filler beside each supply pad and two corners, rounded up to 10 um.
set pad_width 80
set corner [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set supply_gap 3
proc is_supply {name} {
    return [regexp {^u_pad_(io)?v(dd|ss)_} $name]
}
set east_gaps 0
foreach upper [lrange $east_pads 0 end-1] lower [lrange $east_pads 1 end] {
    if {[is_supply $upper] || [is_supply $lower]} {
        incr east_gaps
    }
}
set die_height [expr {10 * ceil((2 * $corner + [llength $east_pads] * $pad_width + $east_gaps * $supply_gap) / 10.0)}]

# Core width
# Cells count with their scan flops and 18% more for the clock tree and repairs. With the macros they fill 52% of
# the core, which stands 60 um inside the pad ring to leave room for the core ring.
set utilization 0.52
set growth 1.18
set core_margin 60
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
        if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
            set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
        }
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_height [expr {$die_height - 2 * ($corner + $core_margin)}]
set core_width_52 [expr {($growth * $cell_area + $macro_area) / $utilization / $core_height}]

# A two-port macro lies horizontal, so the core is never narrower than one with its halo on both sides.
set two_port [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set halo 20
set narrowest [expr {[ord::dbu_to_microns [$two_port getWidth]] + 2 * $halo}]
set core_width [expr {12 * ceil(max($core_width_52, $narrowest) / 12.0)}]

# The die may not exceed the specification's area, so the core stops growing there and fills above 52%.
set limits [read [open signoff/hopt_chip.limits.toml]]
if {![regexp {figure = "die_area_um2"\s+max = (\d+)} $limits -> die_area_limit]} {
    error "signoff/hopt_chip.limits.toml gives no die_area_um2 goal"
}
set widest [expr {12 * floor(($die_area_limit / $die_height - 2 * ($corner + $core_margin)) / 12.0)}]
if {$core_width > $widest} {
    puts [format "Floorplan: core held at %.0f um by the die limit of %d um2, %.0f um at 52%%" $widest $die_area_limit $core_width]
    set core_width $widest
}
set die_width [expr {$core_width + 2 * ($corner + $core_margin)}]
puts [format "Floorplan: cells %.0f um2 with scan flops, %.0f um2 with growth, macros %.0f um2" $cell_area [expr {$growth * $cell_area}] $macro_area]
puts [format "Floorplan: core %.2f um wide at 52%%, %.0f x %.2f um used, die %.0f x %.0f um" $core_width_52 $core_width $core_height $die_width $die_height]
puts [format "Floorplan: channel beside each two-port macro %.1f um, 30 um planned" [expr {($core_width - [ord::dbu_to_microns [$two_port getWidth]]) / 2}]]

set core_low [expr {$corner + $core_margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_low $core_low [expr {$core_low + $core_width}] [expr {$die_height - $core_low}]]

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# IO rows
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]

# West edge, evenly spread; a location is the pad's lower or left edge
set pitch [expr {($die_height - 2 * $corner) / [llength $west_pads]}]
set position [expr {$die_height - $corner - ($pitch + $pad_width) / 2}]
foreach name $west_pads {
    place_pad -row IO_WEST -location [expr {floor($position)}] $name
    set position [expr {$position - $pitch}]
}

# East edge, packed, with the spare height shared among the gaps beside supply pads
set spare [expr {$die_height - 2 * $corner - [llength $east_pads] * $pad_width}]
set gap [expr {floor($spare / $east_gaps)}]
set position [expr {$die_height - $corner - floor(($spare - $gap * $east_gaps) / 2)}]
set previous ""
foreach name $east_pads {
    if {$previous ne "" && ([is_supply $previous] || [is_supply $name])} {
        set position [expr {$position - $gap}]
    }
    set position [expr {$position - $pad_width}]
    place_pad -row IO_EAST -location $position $name
    set previous $name
}

# North edge, close to the west corner, so that clk lands above the west strip of the core
set position [expr {$corner + 20}]
foreach name $north_pads {
    place_pad -row IO_NORTH -location $position $name
    set position [expr {$position + $pad_width + 20}]
}

# South edge, evenly spread
set pitch [expr {($die_width - 2 * $corner) / [llength $south_pads]}]
set position [expr {$corner + ($pitch - $pad_width) / 2}]
foreach name $south_pads {
    place_pad -row IO_SOUTH -location [expr {floor($position)}] $name
    set position [expr {$position + $pitch}]
}

# Corners, IO filler and bond pads
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$fillers
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

write_db $::env(STAGE_OUTPUT)
