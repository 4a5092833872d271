# ============================================================================
# filler.tcl : filler cells in every empty site after detailed routing
# ============================================================================

# Plain fill cells only: decap cells placed after routing break rule M1.b.
filler_placement -prefix FILLER_ $route_fillers
global_connect
check_placement -verbose
