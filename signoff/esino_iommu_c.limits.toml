# Esino-IOMMU compact die sign-off limits, from the specification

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

# Crossings and asynchronous inputs; transition and fanout limits of
# release 1.2 in every mode
[timing]
max_delay_ns = 7.0
max_slew_ns  = 1.0
max_fanout   = 8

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

# Compact outline: at most a 4:3 core of about 1,960 x 1,470 um with the
# north-east keep-out; the pad-limited core of 1,900.32 x 1,425.06 um,
# the south side's 24 pads at 85 um with 20 um spare, gives about 6.01 mm2
[[goal]]
figure = "die_area_um2"
max    = 6300000
