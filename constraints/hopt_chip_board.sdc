# Board drivers, loads and derates, alike in every mode

# Drivers
# Every input, clocks included, is driven like a drive-4 buffer on the board.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Loads
# In pF: 8 on the transmit bus and its clock, 5 on spi_miso.
set_load 8.0 [get_ports {tx_data[*] tx_spe[*] tx_j1[*] tx_clk_out}]
set_load 5.0 [get_ports spi_miso]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
