# =============================================================================
# misc_ports.sdc : register access, BIST and select pins
# =============================================================================

# Register access output
set_output_delay -clock link_clk -max 5.0 [get_ports spi_miso]
set_output_delay -clock link_clk -min 0.0 [get_ports spi_miso]

# BIST status
set bist_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay -clock core_clk -max [expr {$core_period / 2.0}] $bist_outputs
set_output_delay -clock core_clk -min 0.0 $bist_outputs

# BIST select
if {$mode eq "func"} {
  set_input_delay -clock core_clk -max [expr {$core_period / 2.0}] [get_ports mbist_en]
  set_input_delay -clock core_clk -min 0.0 [get_ports mbist_en]
}
