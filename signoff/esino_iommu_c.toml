# =============================================================================
# esino_iommu_c.toml : sign-off configuration of release 2.0
# =============================================================================
# The locked limits of the compact die, transition and fanout limits
# among them, and the shared part of release 2.0, which the runs of their
# own include too; this file adds the design, the flow outputs and the
# decks' setting.

include = ["signoff/esino_iommu_c.limits.toml", "signoff/esino_iommu_c.common.toml"]
design  = "design.json"

# -----------------------------------------------------------------------------
# Flow outputs
# -----------------------------------------------------------------------------
[files]
synth = "build/esino_iommu_c/synth.v"
def   = "build/esino_iommu_c/final.def"
gds   = "build/esino_iommu_c/final.gds"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------
# The kit's extra DRC rules run on one core and took 79 min of their own
# on the layout of run 12 (esino_iommu_c_extra_drc.toml). Over 10,000
# cells a release leaves them out too, so the whole run does the same; the
# verdict prints it.
[decks]
extra_rules = false
