# =============================================================================
# scan_shift.sdc : scan shift mode at 20 MHz
# =============================================================================

set constraints_dir [file dirname [info script]]
set mode        scan_shift
set core_period 50.0

source $constraints_dir/clocks.sdc

# Test pins held high
# With test_mode high the test clock mux gives every link flop core_clk,
# so all eight chains shift on one clock. scan_en high selects the scan
# input of every scan flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/board.sdc
source $constraints_dir/scan_ports.sdc

source $constraints_dir/limits.sdc
