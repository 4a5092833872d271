# =============================================================================
# crossings.sdc : bounds on clock crossings and asynchronous pins
# =============================================================================

# Every bound below is 7.0 ns, under one core clock period, and ignores
# clock latency because the two ends share no clock. Hold is cut on the
# same paths only, since a synchronizer or a pointer qualifies the data.
set crossing_bound 7.0

# -----------------------------------------------------------------------------
# Asynchronous pins
# -----------------------------------------------------------------------------

# Register access pins
# spi_sck, spi_cs_n and spi_mosi have no clock of their own. Each is sampled
# on link_clk by the first stage of a two-flop synchronizer, so its delay to
# that stage is bounded and hold is not checked.
set spi_pins  [get_ports {spi_sck spi_cs_n spi_mosi}]
set spi_first [get_pins {u_spi_target.u_sync_spi_pins.g_bit*.u_stage_0/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $spi_pins -to $spi_first
set_false_path -hold -from $spi_pins -to $spi_first

# Reset pins
# Each reset pin asserts asynchronously and, with test_mode low, reaches
# the clear pins of its own reset synchronizer, whose two flops time the
# release. Recovery is bounded and removal is not checked.
set reset_pins  [get_ports {core_rst_n link_rst_n}]
set reset_first [get_pins {u_reset_sync_core.u_sync.g_bit*.u_stage_*/RESET_B
                           u_reset_sync_link.u_sync.g_bit*.u_stage_*/RESET_B}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_pins -to $reset_first
set_false_path -hold -from $reset_pins -to $reset_first

# Power-on reset
# Both reset pins also reach, through one gate that is low only while both
# are, the clear pins of the synchronizer that releases the Ready count on
# link_clk. Recovery is bounded as above and removal is not checked.
set power_first [get_pins {u_reset_sync_power.u_sync.g_bit*.u_stage_*/RESET_B}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_pins -to $power_first
set_false_path -hold -from $reset_pins -to $power_first

# -----------------------------------------------------------------------------
# Synchronizers between core_clk and link_clk
# -----------------------------------------------------------------------------

# Core status into the link domain
# The core state and the BIST result are registers of the core, sampled on
# link_clk by two-flop synchronizers. The state moves by one bit at a time
# into the running code, so a skewed sample is never taken for running.
set status_first [get_pins {u_sync_core_status.g_bit*.u_stage_0/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $status_first
set_false_path -hold -to $status_first

# Queue synchronizers
# Each queue passes its Gray-coded pointers, one synchronizer per bit, and
# the registers of its reset handshake to the other side through two-flop
# synchronizers. The bound keeps the skew between pointer bits under one
# period of the faster clock, so the other side sees each count or the one
# before it.
set queue_first [get_pins {*queue.u_sync_*.g_bit*.u_stage_0/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $queue_first
set_false_path -hold -to $queue_first

# -----------------------------------------------------------------------------
# Queue words
# -----------------------------------------------------------------------------

# Words into the core
# A request, fill or register word is read on core_clk only after the
# Gray write pointer that follows its write has crossed, so it has been
# stable for two core cycles when read. Its paths are bounded, and hold
# is not checked.
set core_words [get_cells {u_request_queue.store* u_fill_queue.store*
                           u_reg_bridge.u_request_queue.store*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_words -to [get_clocks core_clk]
set_false_path -hold -from $core_words -to [get_clocks core_clk]

# Words into the link domain
# An answer or register response word is read on link_clk only after its
# write pointer has crossed, so the same bound applies there.
set link_words [get_cells {u_answer_queue.store* u_reg_bridge.u_response_queue.store*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $link_words -to [get_clocks link_clk]
set_false_path -hold -from $link_words -to [get_clocks link_clk]
