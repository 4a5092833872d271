# =============================================================================
# esino_iommu_eco.toml : sign-off configuration of release 1.1
# =============================================================================
# Release 1.1 is a metal-only change of the release 1.0 layout. It is
# judged against the same limits, on the patched sources that make copies
# to build/eco/src, with the release 1.0 layout as the frozen start.

include = "signoff/esino_iommu.common.toml"
design  = "build/eco/src/design.json"

# -----------------------------------------------------------------------------
# Flow outputs
# -----------------------------------------------------------------------------
# The reference for equivalence is the patched RTL, synthesized again.
[files]
synth = "build/esino_iommu_eco/synth.v"
def   = "build/esino_iommu_eco/final.def"
gds   = "build/esino_iommu_eco/final.gds"

[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Frozen start
# -----------------------------------------------------------------------------
# The start is the release 1.0 final layout, which make rebuilds from the
# released sources. Cells, fill cells, clock tree, pins and outline stay,
# and so do the top vias and metals: the change is wired on Metal1 to
# Metal3, and takes wires of the rerouted nets off Metal4 and Metal5.
[frozen]
start  = "build/esino_iommu/final.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.1 rewires spare cells of release 1.0 in metal alone"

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
