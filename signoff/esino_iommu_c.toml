# =============================================================================
# esino_iommu_c.toml : sign-off configuration of release 2.1
# =============================================================================
# Release 2.1 is a metal-only change of the release 2.0 layout. It is
# judged against the locked limits of the compact die and the shared part
# of release 2.0, on the patched sources that make copies to
# build/eco/src, with the release 2.0 layout as the frozen start.

include = ["signoff/esino_iommu_c.limits.toml", "signoff/esino_iommu_c.common.toml"]
design  = "build/eco/src/design.json"

# -----------------------------------------------------------------------------
# Flow outputs
# -----------------------------------------------------------------------------
# The reference for equivalence is the patched RTL, synthesized again.
[files]
synth = "build/esino_iommu_c_eco/synth.v"
def   = "build/esino_iommu_c_eco/final.def"
gds   = "build/esino_iommu_c_eco/final.gds"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------
# The kit's extra DRC rules run on one core and took 79 min of their own
# on the layout of run 12 (esino_iommu_c_extra_drc.toml). Over 10,000
# cells a release leaves them out too, so the whole run does the same; the
# verdict prints it.
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Frozen start
# -----------------------------------------------------------------------------
# The start is the release 2.0 final layout, which make rebuilds from the
# released sources. Cells, fill cells, clock tree, pins and outline stay,
# and so do the top vias and metals: the change is wired on Metal1 to
# Metal5.
[frozen]
start  = "build/esino_iommu_c/final.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.1 rewires spare cells of release 2.0 in metal alone"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# BIST done now reaches the link domain from the last of three core-clock
# flops, which are spare flops of release 2.0 and keep their names.
[[crossing]]
scheme = "synchroniser"
from   = ["spare_g33_sdfrbpq_1_9"]
reason = "BIST done, delayed three core cycles, read by the link domain for status"

# -----------------------------------------------------------------------------
# Goals of the change
# -----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------
# Done and fail of the BIST crossing as a pair again: the mbist run reads
# STATUS with done and without fail.
[[fault]]
patch = "tests/cases/fault_bist_pair.patch"
build = "make eco-source"
fails = "bench"

# The four faults of the queues' reset handshake, each caught by the
# handshake proof of the queue (specification, section 19.5).
[[fault]]
name    = "write_released_stuck"
patch   = "tests/cases/formal_fault_write_released_stuck.patch"
command = "make formal-handshake"
says    = "FAIL handshake_1"

[[fault]]
name    = "read_ack_no_reset"
patch   = "tests/cases/formal_fault_read_ack_no_reset.patch"
command = "make formal-handshake"
says    = "FAIL handshake_1"

[[fault]]
name    = "write_ack_no_reset"
patch   = "tests/cases/formal_fault_write_ack_no_reset.patch"
command = "make formal-handshake"
says    = "FAIL handshake_1"

[[fault]]
name    = "echo_alone"
patch   = "tests/cases/formal_fault_echo_alone.patch"
command = "make formal-handshake"
says    = "FAIL handshake_1"

# The core-state filter taken out: the mbist run reads the passing state
# code as BIST starts.
[[fault]]
patch = "tests/cases/bench_state_filter.patch"
build = "make eco-source"
fails = "bench"
