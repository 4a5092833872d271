# =============================================================================
# esino_iommu.toml : sign-off configuration of the whole chip
# =============================================================================
# Everything but the design, the flow outputs and the decks' setting lies
# in the shared file, which the runs of their own include too.

include = "signoff/esino_iommu.common.toml"
design  = "design.json"

# -----------------------------------------------------------------------------
# Flow outputs
# -----------------------------------------------------------------------------
[files]
synth = "build/esino_iommu/synth.v"
def   = "build/esino_iommu/final.def"
gds   = "build/esino_iommu/final.gds"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------
# The kit's extra DRC rules run on one core and took 79 min of their own
# on the layout of run 12 (esino_iommu_extra_drc.toml). Over 10,000 cells
# a release leaves them out too, so the whole run does the same; the
# verdict prints it.
[decks]
extra_rules = false

