# =============================================================================
# board.sdc : board drivers and loads at the pads
# =============================================================================

# Digital ports
# The monitor pads are analog and stay out of every digital constraint.
set digital_inputs  [get_ports {link_in_clk link_in_valid link_in_data[*] core_clk core_rst_n link_rst_n
                                spi_sck spi_cs_n spi_mosi test_mode scan_en mbist_en}]
set digital_outputs [get_ports {link_out_clk link_out_valid link_out_data[*] spi_miso mbist_done mbist_fail}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $digital_inputs
set_load 10.0 $digital_outputs
