# =============================================================================
# esino_iommu_c_cones.toml : release 2.0 layout against the 2.1 RTL
# =============================================================================
# Run with --only equiv before the change is made: the registers whose
# next state differs are those that the edit must rebuild from spares.

include = ["signoff/esino_iommu_c.limits.toml", "signoff/esino_iommu_c.common.toml"]
design  = "build/eco/src/design.json"

[files]
synth = "build/esino_iommu_c_eco/synth.v"
def   = "build/esino_iommu_c/final.def"
gds   = "build/esino_iommu_c/final.gds"

[decks]
extra_rules = false
