# ============================================================================
# gds_layers.py : GDS layers of the kit that the fill scripts use
# ============================================================================

# GDS layer of each routing layer, and the fill datatype of the kit.
METALS = {
    "Metal1":    8,
    "Metal2":    10,
    "Metal3":    30,
    "Metal4":    50,
    "Metal5":    67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
FILL = 22
