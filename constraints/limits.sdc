# =============================================================================
# limits.sdc : transition and fanout limits
# =============================================================================

# Data nets
# The slow library's delay tables step from 1.263 ns straight to 2.507 ns,
# so every data edge is held to 1.0 ns at the slow corner, inside the
# tables' fine range. The timer applies the design's limit to every pin,
# the output pads' outside pins and ports at the 10 pF board load
# included; those switch in about 2.5 ns and are held to their pads'
# delay tables instead (integration notes, section 11).
set_max_transition 1.0 [current_design]

# Clock nets
# The board's buf_4 driver gives the clock pads' outside pins a 0.53 ns
# edge at the slow corner, which the clock limit must allow.
set_max_transition -clock_path 0.6 [all_clocks]

# Fanout
set_max_fanout 8 [current_design]

# Monitor pads
# The analog pads' pad-to-pad arc stands for a resistor. Timed, its tables
# in the kit give the monitor pads' pad pins a 200 ns edge at any load,
# and the monitor ports read 150 ns, at every corner, so these four pins
# miss the design's 1.0 ns limit: a listed miss (README, Known issues). The monitor
# pins join nothing in the core and no path runs through the arc, which is
# taken out of timing here. No timer that reads these constraints therefore
# judges the four pins, sign-off's electrical check included; the
# project's transition report (make check-slew) times them with the arc
# and fails them.
set_disable_timing -from pad -to pad [get_cells {u_pad_e_mon_tid.u_cell u_pad_e_mon_temp.u_cell}]
