# Esino-IOMMU sign-off limits, from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Planned size ceiling: twice the 31,000-cell estimate
cells = 62000

# Corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# Static drop is linear in load: 2% at 1.25 times the all-macro BIST load
# is 1.6% at the BIST load that the power check simulates.
[limits]
ir_drop_pct = 1.6

[power]
mode     = "mbist"
workload = "test=mbist"

[routing]
top_layer = "TopMetal2"

[decks]
density = true

# Crossings and asynchronous inputs
[timing]
max_delay_ns = 7.0

# Clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["scan_shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = ["link_clk", "link_out_clk"]
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "*"
modes          = ["scan_shift"]
uncertainty_ns = [0.05, 0.2]

# Inbound link, against its forwarded clock at the pin
[[timing.port]]
name     = ["link_in_data*", "link_in_valid"]
modes    = ["func", "mbist"]
input_ns = [1.0, 4.5]
against  = "pin"

# Outbound link, against the forwarded clock at its pin
[[timing.port]]
name      = ["link_out_data*", "link_out_valid"]
modes     = ["func", "mbist"]
output_ns = [0.0, 5.0]
against   = "pin"

# Other functional ports
[[timing.port]]
name       = "*"
modes      = ["func", "mbist"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "sg13g2_buf_4"
load_ff    = 10000

# Scan shift at 20 MHz
[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [2.5, 25.0]
output_ns = [0.0, 25.0]
driver    = "sg13g2_buf_4"
load_ff   = 10000

# Sustained link throughput, printed by the workload run
[[goal]]
figure = "bench_link_cycles_per_request"
max    = 2.0

# Outline fixed at RTL freeze: a 4:3 core at 53% starting utilization with
# the north-east keep-out, 2,190.72 x 1,644.30 um, in a die of
# 2,991.36 x 2,445.66 um
[[goal]]
figure = "die_area_um2"
max    = 7316000
