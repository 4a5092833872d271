# ============================================================================
# eco.mk : release 1.1 sources, built from release 1.0 and the patches
# ============================================================================

ECO_DESIGN := $(DESIGN)_eco
ECO_SRC    := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# ---------------------------------------------------------------- sources
# The released RTL, testbench and design file are copied and patched; the
# design file then names the copies.
eco-source: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(RTL) $(wildcard tb/*.sv) design.json $(ECO_PATCHES) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(ECO_SRC)/rtl/|g' -e 's|"tb/|"$(ECO_SRC)/tb/|g' $(ECO_SRC)/design.json

.PHONY: eco-source
