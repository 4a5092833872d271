# =============================================================================
# esino_iommu_c_no_decap.toml : power and IR drop of the layout without decap
# =============================================================================
# The final layout with its decap cells taken out (make no-decap), for
#   signoff run signoff/esino_iommu_c_no_decap.toml --only power,ir --out build/signoff/no_decap

include = ["signoff/esino_iommu_c.limits.toml", "signoff/esino_iommu_c.common.toml"]
design  = "design.json"

[files]
synth = "build/esino_iommu_c/synth.v"
def   = "build/esino_iommu_c/final_no_decap.def"
gds   = "build/esino_iommu_c/final.gds"

[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# In the release 2.0 layout BIST done crosses straight from the BIST.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_mbist.done"]
reason = "BIST done, read by the link domain for status"
