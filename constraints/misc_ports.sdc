# =============================================================================
# misc_ports.sdc : register access, BIST and select pins
# =============================================================================

# Register access output
set_output_delay -clock link_clk -max 5.0 [get_ports spi_miso]
set_output_delay -clock link_clk -min 0.0 [get_ports spi_miso]

# MISO is sampled on the next rising spi_sck, at least four link cycles
# after the edge that launched it at the pins (3.3 with the input path's
# bound), and holds from four link cycles after that edge. The bench's SPI
# master fails a bit that moves later, so two link cycles are given for
# the setup check, and hold stays at launch.
set_multicycle_path 2 -setup -end -to [get_ports spi_miso]
set_multicycle_path 1 -hold -end -to [get_ports spi_miso]

# BIST status
set bist_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay -clock core_clk -max [expr {$core_period / 2.0}] $bist_outputs
set_output_delay -clock core_clk -min 0.0 $bist_outputs

# Both outputs change once, on the same edge at the end of BIST, and hold
# until the next core reset. The tester reads them as levels two core
# cycles after mbist_done rises, and the bench fails any later change, so
# setup takes two cycles and hold stays at launch.
set_multicycle_path 2 -setup -end -to $bist_outputs
set_multicycle_path 1 -hold -end -to $bist_outputs

# BIST select
if {$mode eq "func"} {
  set_input_delay -clock core_clk -max [expr {$core_period / 2.0}] [get_ports mbist_en]
  set_input_delay -clock core_clk -min 0.0 [get_ports mbist_en]
}
