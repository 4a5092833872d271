# =============================================================================
# esino_iommu_r12_no_decap.toml : power and IR drop of the layout without decap
# =============================================================================
# The final layout with its decap cells taken out (make no-decap), for
#   signoff run signoff/esino_iommu_r12_no_decap.toml --only power,ir --out build/signoff/no_decap

include = "signoff/esino_iommu.common.toml"
design  = "design.json"

[files]
synth = "build/esino_iommu_r12/synth.v"
def   = "build/esino_iommu_r12/final_no_decap.def"
gds   = "build/esino_iommu_r12/final.gds"

[decks]
extra_rules = false
