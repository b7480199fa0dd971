# Functional mode of hopt_chip

# Core clock
set clk_period 8.695
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Line clocks
set line_period 12.86
create_clock -name rx_clk -period $line_period [get_ports rx_clk]
create_clock -name tx_clk -period $line_period [get_ports tx_clk]
create_generated_clock -name tx_clk_out -source [get_ports tx_clk] -divide_by 1 [get_ports tx_clk_out]
set_clock_uncertainty -setup 0.35 [get_clocks {rx_clk tx_clk tx_clk_out}]
set_clock_uncertainty -hold 0.05 [get_clocks {rx_clk tx_clk tx_clk_out}]

source constraints/hopt_chip_board.sdc

# Test controls
# Scan enable stays low in function, so every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Test mode stays low in function, so resets come through their synchronisers and tx_data[15:0] carries data.
set_case_analysis 0 [get_ports test_mode]

# Receive bus, timed to rx_clk at its pin
set_input_delay -clock rx_clk -max 5.8 [get_ports {rx_data[*] rx_j0}]
set_input_delay -clock rx_clk -min 1.0 [get_ports {rx_data[*] rx_j0}]

# Transmit bus, timed to the forwarded tx_clk_out at its pin
set_output_delay -clock tx_clk_out -max 6.4 [get_ports {tx_data[*] tx_spe[*] tx_j1[*]}]
set_output_delay -clock tx_clk_out -min 0.0 [get_ports {tx_data[*] tx_spe[*] tx_j1[*]}]

# SPI, sampled by clk
set_input_delay -clock clk -max 3.5 [get_ports {spi_sck spi_cs_n spi_mosi}]
set_input_delay -clock clk -min 0.0 [get_ports {spi_sck spi_cs_n spi_mosi}]
set_output_delay -clock clk -max 3.1 [get_ports spi_miso]
set_output_delay -clock clk -min 0.0 [get_ports spi_miso]

source constraints/hopt_chip_crossings.sdc
