# =============================================================================
# esino_iommu_c.common.toml : sign-off configuration of release 2.0 shared
# by every run of it
# =============================================================================
# It includes no limits file: each run's file includes the locked limits
# of the compact die (esino_iommu_c.limits.toml) beside this one.

# Every tool's time-out is eight times its base. The layout extraction
# for LVS is the longest step: 32 min on the machine of runs 14 and 15
# inside a whole run, and 67 min alone on a slower machine, where the
# default of three times (60 min) stopped it. Eight times gives it
# 160 min, twice the slowest time seen with room for a whole run's load,
# and gives every other tool 2.7 times the time-out it passed under there.
patience = 8

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# -----------------------------------------------------------------------------
# Pad views by corner
# -----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# -----------------------------------------------------------------------------
# SRAM macros
# -----------------------------------------------------------------------------
# The bench runs the project's own models, which can inject array errors.
[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

# -----------------------------------------------------------------------------
# Synchronizer model
# -----------------------------------------------------------------------------
# The model file replaces the kit flop of the synchronizers by its Liberty
# function and, being read ahead of the RTL, puts its own sync_cell in
# place of the RTL's in every RTL run: each chain may then take one more
# destination edge on a change. The netlists are flat and hold no
# sync_cell, so gate-level runs keep two plain flops per chain.
[sim]
models = ["tb/sync_skew.sv"]

# -----------------------------------------------------------------------------
# Pads
# -----------------------------------------------------------------------------
# The kit's list of LEF views has no pad cells, so the pad LEF that the
# layout reads is added to it. The decks keep the pads black boxes, as the
# kit's own cells.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]

[[timing.analog_port]]
name   = ["mon_tid", "mon_temp"]
reason = "monitor pads, left open in the core for the analog block placed later"

# Output pads drive the 10 pF board load, which lies inside their delay
# tables but above the capacitance limit that their Liberty states.
[[timing.macro_pin]]
name   = ["u_pad_s_link_out_*.u_cell/pad", "u_pad_w_spi_miso.u_cell/pad",
          "u_pad_w_mbist_done.u_cell/pad", "u_pad_w_mbist_fail.u_cell/pad"]
reason = "board load of 10 pF on an output pad, within the pad's delay tables"

# -----------------------------------------------------------------------------
# Supply feed points
# -----------------------------------------------------------------------------
# The twelve core supply pads feed the ring through its straps, so the drop
# is judged from the pad end of each strap on or beside a supply pad. The
# I/O supplies have no wires outside the pads and are fed on the pins of
# their own pads. The points are those that make power-sources prints for
# the final DEF of the compact die (run 39).
[power]
sources.VDD = [
  ["TopMetal2", 2400.00, 818.50],   # u_pad_e_vdd_0.g_vdd.u_cell
  ["TopMetal2", 2400.00, 768.50],   # u_pad_e_vdd_0.g_vdd.u_cell
  ["TopMetal2", 2400.00, 647.00],   # u_pad_e_vdd_0.g_vdd.u_cell
  ["TopMetal2", 2400.00, 604.50],   # u_pad_e_vdd_0.g_vdd.u_cell
  ["TopMetal2", 2400.00, 1347.49],   # u_pad_e_vdd_1.g_vdd.u_cell
  ["TopMetal2", 2400.00, 1297.49],   # u_pad_e_vdd_1.g_vdd.u_cell
  ["TopMetal2", 2400.00, 1175.99],   # u_pad_e_vdd_1.g_vdd.u_cell
  ["TopMetal2", 2400.00, 1133.49],   # u_pad_e_vdd_1.g_vdd.u_cell
  ["TopMetal2", 2240.00, 1925.25],   # u_pad_n_vdd_0.g_vdd.u_cell
  ["TopMetal2", 2166.00, 300.75],   # u_pad_s_vdd_0.g_vdd.u_cell
  ["TopMetal2", 300.00, 377.42],   # u_pad_w_vdd_0.g_vdd.u_cell
  ["TopMetal2", 300.00, 547.00],   # u_pad_w_vdd_0.g_vdd.u_cell
  ["TopMetal2", 300.00, 1835.99],   # u_pad_w_vdd_1.g_vdd.u_cell
  ["TopMetal2", 300.00, 1640.83],   # u_pad_w_vdd_1.g_vdd.u_cell
]
sources.VSS = [
  ["TopMetal2", 2390.00, 569.50],   # u_pad_e_vss_0.g_vss.u_cell
  ["TopMetal2", 2390.00, 521.15],   # u_pad_e_vss_0.g_vss.u_cell
  ["TopMetal2", 2390.00, 402.58],   # u_pad_e_vss_0.g_vss.u_cell
  ["TopMetal2", 2390.00, 458.65],   # u_pad_e_vss_0.g_vss.u_cell
  ["TopMetal2", 2390.00, 1098.49],   # u_pad_e_vss_1.g_vss.u_cell
  ["TopMetal2", 2390.00, 1050.15],   # u_pad_e_vss_1.g_vss.u_cell
  ["TopMetal2", 2390.00, 918.59],   # u_pad_e_vss_1.g_vss.u_cell
  ["TopMetal2", 2390.00, 885.15],   # u_pad_e_vss_1.g_vss.u_cell
  ["TopMetal2", 2390.00, 987.65],   # u_pad_e_vss_1.g_vss.u_cell
  ["TopMetal1", 442.00, 1916.00],   # u_pad_n_vss_0.g_vss.u_cell
  ["TopMetal1", 542.00, 310.00],   # u_pad_s_vss_0.g_vss.u_cell
  ["TopMetal2", 310.00, 402.33],   # u_pad_w_vss_0.g_vss.u_cell
  ["TopMetal2", 310.00, 458.00],   # u_pad_w_vss_0.g_vss.u_cell
  ["TopMetal2", 310.00, 1747.00],   # u_pad_w_vss_1.g_vss.u_cell
]
sources.IOVDD = [
  ["TopMetal1", 366.00, 1979.75],  # u_pad_n_iovdd_0.g_iovdd.u_cell
  ["TopMetal1", 362.00, 246.25],  # u_pad_s_iovdd_0.g_iovdd.u_cell
  ["TopMetal1", 2338.00, 246.25],  # u_pad_s_iovdd_1.g_iovdd.u_cell
]
sources.IOVSS = [
  ["TopMetal1", 2334.00, 2066.25],  # u_pad_n_iovss_0.g_iovss.u_cell
  ["TopMetal1", 448.00, 159.75],  # u_pad_s_iovss_0.g_iovss.u_cell
  ["TopMetal1", 2252.00, 159.75],  # u_pad_s_iovss_1.g_iovss.u_cell
]

# -----------------------------------------------------------------------------
# Crossings and asynchronous pins
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["spi_sck", "spi_cs_n", "spi_mosi"]
reason = "register access pins, sampled on link_clk by two-flop synchronizers"

# With test_mode high the reset pins drive the reset trees directly and are
# timed against core_clk, so only func and mbist see them as asynchronous.
# The Ready count has a reset of its own, low only while both pins are, so
# both pins also reach its synchronizer through one gate.
[[crossing]]
scheme = "reset"
from   = ["link_rst_n", "core_rst_n"]
to     = ["u_reset_sync_power.*"]
modes  = ["func", "mbist"]
reason = "both reset pins through one gate, asserted only while both are low and released on link_clk by the synchronizer of the Ready count"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "link_rst_n"]
modes  = ["func", "mbist"]
reason = "reset pins, asserted asynchronously and released through their own synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["*queue.write_gray", "*queue.read_gray"]
reason = "queue pointers in Gray code, one synchronizer per bit"

[[crossing]]
scheme = "synchroniser"
from   = ["*queue.write_released", "*queue.read_released", "*queue.write_ack", "*queue.read_ack"]
reason = "reset handshake of each queue, passed between its two sides"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.core_state", "u_core.u_mbist.fail"]
reason = "core state and BIST fail, read by the link domain for status and for the receiver"

[[crossing]]
scheme = "qualified"
from   = ["*queue.store*"]
reason = "queue words, copied to the head register only after the Gray write pointer that follows them has crossed"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["link_in_data[0]", "link_in_data[1]", "link_in_data[2]", "link_in_data[3]",
          "link_in_data[4]", "link_in_data[5]", "link_in_data[6]", "link_in_data[7]",
          "link_out_data[0]", "link_out_data[1]", "link_out_data[2]", "link_out_data[3]",
          "link_out_data[4]", "link_out_data[5]", "link_out_data[6]", "link_out_data[7]"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow: the chains enter on link_in_data[7:0] and their ends reach link_out_data[7:0] through the scan output muxes"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------
[[coverage.exclude]]
module = "core_regs"
text   = ["end else if (upset && upset_count != 16'hffff) begin"]
reason = "the three group-table copies disagree only after an upset, which no pin can cause; the group table's unit testbench raises it"

[[coverage.exclude]]
module = "reg_bridge"
text   = ["result_status <= response[32] ? STATUS_BAD : STATUS_OK;"]
reason = "the link side forwards only the addresses of core registers and answers every other address with 02h itself, so the core's bad-address flag is never set"
