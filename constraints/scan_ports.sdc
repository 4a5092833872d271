# =============================================================================
# scan_ports.sdc : port budgets while scan shifts on core_clk
# =============================================================================

# Scan and functional inputs
# Chains enter on link_in_data[7:0]. Every other input keeps a budget on
# core_clk too, because the flops behind it shift on that clock.
set shift_inputs [get_ports {link_in_valid link_in_data[*] core_rst_n link_rst_n
                              spi_sck spi_cs_n spi_mosi mbist_en}]
set_input_delay -clock core_clk -max 25.0 $shift_inputs
set_input_delay -clock core_clk -min 2.5  $shift_inputs

# Scan and functional outputs
# Chains leave on link_out_data[7:0].
set shift_outputs [get_ports {link_out_valid link_out_data[*] spi_miso mbist_done mbist_fail}]
set_output_delay -clock core_clk -max 25.0 $shift_outputs
set_output_delay -clock core_clk -min 0.0  $shift_outputs
