# =============================================================================
# esino_iommu_eco_cones.toml : release 1.0 layout against the 1.1 RTL
# =============================================================================
# Run with --only equiv before the change is made: the registers whose
# next state differs are those that the edit must rebuild from spares.

include = "signoff/esino_iommu.common.toml"
design  = "build/eco/src/design.json"

[files]
synth = "build/esino_iommu_eco/synth.v"
def   = "build/esino_iommu/final.def"
gds   = "build/esino_iommu/final.gds"
