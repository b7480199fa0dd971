# Hand-off views of the final database: a mode's SDC, the netlists and LEF, or one corner's Liberty model
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}
read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)
set views $::env(VIEWS)

switch $::env(VIEW) {
    sdc {
        write_sdc -no_timestamp $views/hopt_chip_$::env(MODE).sdc
        puts "Views: $views/hopt_chip_$::env(MODE).sdc"
    }
    netlist {
        write_verilog $views/hopt_chip.v
        write_verilog -include_pwr_gnd $views/hopt_chip_pg.v
        write_abstract_lef $views/hopt_chip.lef
        puts "Views: $views/hopt_chip.v, $views/hopt_chip_pg.v, $views/hopt_chip.lef"
    }
    liberty {
        # A session holds one corner, since the model takes its nominal voltage and temperature from the first
        # library read.
        set corner $::env(CORNERS)

        # tx_clk_out is a generated clock on an output port, and the model would relate that port's arcs to
        # itself, which OpenSTA flags on reading. Without the generated clock they relate to tx_clk, with the
        # same delays.
        delete_generated_clock [get_clocks tx_clk_out]
        set_propagated_clock [all_clocks]
        read_spef -corner $corner $views/hopt_chip_$corner.spef
        write_timing_model -scene $corner -library_name hopt_chip_$corner $views/hopt_chip_$corner.lib
        puts "Views: $views/hopt_chip_$corner.lib"
    }
}
