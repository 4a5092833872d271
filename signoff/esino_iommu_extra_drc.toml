# =============================================================================
# esino_iommu_extra_drc.toml : the kit's extra DRC rules, in a run of their own
# =============================================================================
# The same design as esino_iommu.toml with the extra rules in, for
#   signoff run signoff/esino_iommu_extra_drc.toml --only drc --out build/signoff/extra_drc

include = "signoff/esino_iommu.common.toml"

[decks]
extra_rules = true
