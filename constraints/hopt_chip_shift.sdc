# Scan shift mode of hopt_chip, at 25 MHz on every clock pad

# Clocks
set clk_period 40.0
set line_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name rx_clk -period $line_period [get_ports rx_clk]
create_clock -name tx_clk -period $line_period [get_ports tx_clk]
create_generated_clock -name tx_clk_out -source [get_ports tx_clk] -divide_by 1 [get_ports tx_clk_out]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source constraints/hopt_chip_board.sdc

# Test controls
# Scan enable stays high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode stays high, so resets come straight from rst_n and the chains drive tx_data[15:0].
set_case_analysis 1 [get_ports test_mode]

# Scan chains
# Chains 0 to 13 shift on clk, chain 14 on tx_clk and chain 15 on rx_clk. Each scan port keeps the budget of the bus pin that it shares.
set clk_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
foreach chain $clk_chains {
    set_input_delay -clock clk -max 5.8 [get_ports "rx_data\[$chain\]"]
    set_input_delay -clock clk -min 1.0 [get_ports "rx_data\[$chain\]"]
    set_output_delay -clock clk -max 6.4 [get_ports "tx_data\[$chain\]"]
    set_output_delay -clock clk -min 0.0 [get_ports "tx_data\[$chain\]"]
}
set_input_delay -clock tx_clk -max 5.8 [get_ports {rx_data[14]}]
set_input_delay -clock tx_clk -min 1.0 [get_ports {rx_data[14]}]
set_output_delay -clock tx_clk -max 6.4 [get_ports {tx_data[14]}]
set_output_delay -clock tx_clk -min 0.0 [get_ports {tx_data[14]}]
set_input_delay -clock rx_clk -max 5.8 [get_ports {rx_data[15]}]
set_input_delay -clock rx_clk -min 1.0 [get_ports {rx_data[15]}]
set_output_delay -clock rx_clk -max 6.4 [get_ports {tx_data[15]}]
set_output_delay -clock rx_clk -min 0.0 [get_ports {tx_data[15]}]

# Receive bus
set receive_pins rx_j0
set transmit_pins {tx_spe[*] tx_j1[*]}
for {set bit 16} {$bit < 32} {incr bit} {
    lappend receive_pins "rx_data\[$bit\]"
    lappend transmit_pins "tx_data\[$bit\]"
}
set_input_delay -clock rx_clk -max 5.8 [get_ports $receive_pins]
set_input_delay -clock rx_clk -min 1.0 [get_ports $receive_pins]

# Transmit bus
set_output_delay -clock tx_clk_out -max 6.4 [get_ports $transmit_pins]
set_output_delay -clock tx_clk_out -min 0.0 [get_ports $transmit_pins]

# SPI
set_input_delay -clock clk -max 3.5 [get_ports {spi_sck spi_cs_n spi_mosi}]
set_input_delay -clock clk -min 0.0 [get_ports {spi_sck spi_cs_n spi_mosi}]
set_output_delay -clock clk -max 3.1 [get_ports spi_miso]
set_output_delay -clock clk -min 0.0 [get_ports spi_miso]

source constraints/hopt_chip_crossings.sdc
