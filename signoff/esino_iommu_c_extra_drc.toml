# =============================================================================
# esino_iommu_c_extra_drc.toml : the kit's extra DRC rules, in a run of their own
# =============================================================================
# The same design as esino_iommu_c.toml with the extra rules in, for
#   signoff run signoff/esino_iommu_c_extra_drc.toml --only drc --out build/signoff/extra_drc

include = ["signoff/esino_iommu_c.limits.toml", "signoff/esino_iommu_c.common.toml"]
design  = "design.json"

# -----------------------------------------------------------------------------
# Flow outputs
# -----------------------------------------------------------------------------
[files]
synth = "build/esino_iommu_c/synth.v"
def   = "build/esino_iommu_c/final.def"
gds   = "build/esino_iommu_c/final.gds"

[decks]
extra_rules = true

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# In the release 2.0 layout BIST done crosses straight from the BIST.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_mbist.done"]
reason = "BIST done, read by the link domain for status"
