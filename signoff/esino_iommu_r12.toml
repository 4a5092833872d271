# =============================================================================
# esino_iommu_r12.toml : sign-off configuration of release 1.2
# =============================================================================
# Everything but the design, the flow outputs, the decks' setting and the
# electrical limits lies in the shared file, which the runs of their own
# include too.

include = "signoff/esino_iommu.common.toml"
design  = "design.json"

# -----------------------------------------------------------------------------
# Flow outputs
# -----------------------------------------------------------------------------
[files]
synth = "build/esino_iommu_r12/synth.v"
def   = "build/esino_iommu_r12/final.def"
gds   = "build/esino_iommu_r12/final.gds"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------
# The kit's extra DRC rules run on one core and took 79 min of their own
# on the layout of run 12 (esino_iommu_r12_extra_drc.toml). Over 10,000
# cells a release leaves them out too, so the whole run does the same; the
# verdict prints it.
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Electrical limits
# -----------------------------------------------------------------------------
# Each mode's constraints set these (constraints/limits.sdc), and sign-off
# holds the constraints to them.
[timing]
max_slew_ns = 1.0
max_fanout  = 8
