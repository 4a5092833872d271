# ============================================================================
# eco.mk : release 2.1, a metal-only change of the release 2.0 layout
# ============================================================================

ECO_DESIGN  := $(CONFIG)_eco
ECO_CONFIG  := $(CONFIG)
ECO_SRC     := build/eco/src
ECO_BUILD   := build/$(ECO_DESIGN)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF := build/signoff/$(ECO_DESIGN)
ECO_BAD     := $(ECO_BUILD)/bad

# The change is written for this one database; any other start stops it.
ECO_START_SHA256 := d1bca57e358995c8234fad24baa3fce8d571500935e6e8c8325f4934736c5185

# The hand-off and check targets of the Makefile serve release 2.1 when
# make is called again on the ECO's build folder, its sign-off run and
# its sources, with the ECO's layout taken as made.
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) SIGNOFF_RUN=$(ECO_SIGNOFF) REGISTER_RTL=$(ECO_SRC)/rtl \
  REGISTER_REVISION=04h -o $(ECO_BUILD)/route.odb -o $(ECO_BUILD)/final.def -o $(ECO_BUILD)/final.gds

ifneq ($(BUILD),$(ECO_BUILD))

# ---------------------------------------------------------------- spares
# Spare cells of the release 2.0 database by kind, and its spare flops by
# clock net and by what holds each input.
eco-spare-census: $(BUILD)/final.def
	mkdir -p build/eco
	CHECK_DEF=$(abspath $(BUILD)/final.def) $(OPEN_LAYOUT) scripts/spare_census.tcl \
	  > build/eco/spare_census.log 2>&1; status=$$?; grep -v '^\[\|^OpenROAD\|^Features\|^This\|^Components' \
	  build/eco/spare_census.log; exit $$status

# With one spare flop on the link clock, the census must fail.
eco-spare-census-bad: $(BUILD)/final.def
	mkdir -p $(ECO_BAD)
	if CHECK_DEF=$(abspath $(BUILD)/final.def) CHECK_CASE=$(abspath tests/cases/bad_census.tcl) \
	   $(OPEN_LAYOUT) scripts/spare_census.tcl > $(ECO_BAD)/spare_census.log 2>&1; then \
	  echo "spare_census passed a spare flop on the link clock"; exit 1; \
	else \
	  grep "^FAIL" $(ECO_BAD)/spare_census.log; \
	fi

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

# ---------------------------------------------------------------- synthesis
# The patched RTL is synthesized as release 2.0 was. The netlist is the
# reference of the equivalence check.
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) BUILD=$(ECO_BUILD) RTL="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')" $(ECO_BUILD)/synth.v

# The released layout against the patched RTL: the registers whose next
# state differs, and their cones in the released netlist, from which the
# edit was written ($(ECO_BUILD)/eco_cones.txt).
eco-cones: eco-synth $(BUILD)/final.def
	mkdir -p build/eco
	if signoff run signoff/$(ECO_CONFIG)_cones.toml --only equiv --out build/eco/cones \
	   > build/eco/cones.log 2>&1; then echo "eco-cones: the released layout equals the patched RTL"; exit 1; fi
	grep "fail registers" build/eco/cones.log
	$(PYTHON) scripts/eco_cones.py --netlist $(BUILD)/final.v --points build/eco/cones/equiv/points.txt \
	  > $(ECO_BUILD)/eco_cones.txt
	tail -1 $(ECO_BUILD)/eco_cones.txt

# ---------------------------------------------------------------- edit and route
# The start is the release 2.0 final database.
$(ECO_BUILD)/start.odb: $(BUILD)/final.def
	echo "$(ECO_START_SHA256)  $(BUILD)/final.def" | sha256sum --quiet -c \
	  || { echo "eco: $(BUILD)/final.def is not the release 2.0 database"; exit 1; }
	mkdir -p $(@D)
	cp $(BUILD)/final.odb $@
	cp $(BUILD)/scan_chains.txt $(ECO_BUILD)/scan_chains.txt

ECO_LAYOUT = BUILD_DIR=$(abspath $(ECO_BUILD)) ECO_SCRIPT=$(abspath eco/edit.tcl) \
  ECO_SOURCE=$(abspath $(ECO_SRC)) $(LAYOUT) flow/eco.tcl
ECO_ROUTE_DEF = $(PYTHON) scripts/eco_route_def.py --nets $(ECO_BUILD)/eco_nets.txt --free $(ECO_BUILD)/eco_free.txt

# The edit reads the patched RTL alone, so a change of the testbench
# copy leaves the layout as it is.
$(ECO_BUILD)/eco_edit.def: $(ECO_BUILD)/start.odb $(RTL) $(ECO_PATCHES) eco/edit.tcl flow/eco.tcl \
                           | $(ECO_SRC)/design.json
	ECO_STEP=edit $(ECO_LAYOUT) > $(ECO_BUILD)/eco_edit.log 2>&1 || { tail -20 $(ECO_BUILD)/eco_edit.log; exit 1; }
	grep "^eco:" $(ECO_BUILD)/eco_edit.log

# Each round holds every net but the changed ones and those that blocked
# the last round; three rounds at most.
$(ECO_BUILD)/eco_routed.def: $(ECO_BUILD)/eco_edit.def scripts/eco_route_def.py
	rm -f $(ECO_BUILD)/eco_free.txt
	touch $(ECO_BUILD)/eco_free.txt
	for round in 1 2 3; do \
	  freed=$$(wc -l < $(ECO_BUILD)/eco_free.txt); \
	  $(ECO_ROUTE_DEF) hold --def $(ECO_BUILD)/eco_edit.def \
	    --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --out $(ECO_BUILD)/eco_held.def || exit 1; \
	  ECO_STEP=route $(ECO_LAYOUT) > $(ECO_BUILD)/eco_route_$$round.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/eco_route_$$round.log; exit 1; }; \
	  grep "^eco:" $(ECO_BUILD)/eco_route_$$round.log; \
	  [ $$(wc -l < $(ECO_BUILD)/eco_free.txt) -eq $$freed ] && exit 0; \
	done; \
	echo "eco: the route still met held nets after three rounds"; exit 1

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/eco_routed.def
	$(ECO_ROUTE_DEF) splice --def $(ECO_BUILD)/eco_edit.def --routed $< --out $(ECO_BUILD)/eco_spliced.def
	ECO_STEP=load $(ECO_LAYOUT) > $(ECO_BUILD)/eco_load.log 2>&1 || { tail -20 $(ECO_BUILD)/eco_load.log; exit 1; }
	grep "^eco:" $(ECO_BUILD)/eco_load.log

# ---------------------------------------------------------------- final and GDS
# The final stage of release 2.0 times and writes the changed database.
# Metal fill is drawn again, and then kept as released on every layer
# whose drawn shapes did not change.
$(ECO_BUILD)/final.def: $(ECO_BUILD)/route.odb
	$(MAKE) BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/route.odb final

# The layers whose drawn shapes the change reaches; eco_fill.py fails if
# any other layer differs from release 2.0.
ECO_FILL_LAYERS := Metal1,Metal2,Metal3,Metal4,Metal5

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(BUILD)/final.gds scripts/eco_fill.py \
                        scripts/compare_gds_layers.py scripts/gds_layers.py
	sh scripts/make_gds.sh $(abspath $(ECO_BUILD))/final.def $(abspath $(ECO_BUILD))/final_refill.gds \
	  > $(ECO_BUILD)/final_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/final_gds.log; exit 1; }
	$(PYTHON) scripts/eco_fill.py --released $(BUILD)/final.gds --filled $(ECO_BUILD)/final_refill.gds \
	  --layers $(ECO_FILL_LAYERS) --out $@

# The sign-off of release 2.1 reads the patched sources and their
# synthesis beside the layout.
eco: $(ECO_BUILD)/final.gds eco-synth

# ---------------------------------------------------------------- masks
# The GDS of the change against that of release 2.0, mask by mask. The
# list is the masks that the change may reach; any other that differs,
# or a listed one that does not, fails.
ECO_MASKS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5
COMPARE_MASKS = $(PYTHON) scripts/compare_gds_layers.py --old $(BUILD)/final.gds

eco-masks: $(ECO_BUILD)/final.gds
	$(COMPARE_MASKS) --new $(ECO_BUILD)/final.gds --expect-changed $(ECO_MASKS) \
	  > $(ECO_BUILD)/eco_masks.rpt 2>&1 || { cat $(ECO_BUILD)/eco_masks.rpt; exit 1; }
	cat $(ECO_BUILD)/eco_masks.rpt

# A moved shape, a moved cell and a wrong list must each fail. The logs
# stay in the ECO's own folder.
define eco_expect_failure
if $(2) > $(ECO_BAD)/$(1).log 2>&1; then echo "$(1): the check passed a damaged copy"; exit 1; \
else grep "^FAIL\|differs" $(ECO_BAD)/$(1).log | head -5; fi
endef

eco-masks-bad: $(BUILD)/final.gds
	mkdir -p $(ECO_BAD)
	$(PYTHON) tests/cases/damage_gds.py metal3 $< $(ECO_BAD)/metal3.gds
	$(COMPARE_MASKS) --new $(ECO_BAD)/metal3.gds --expect-changed Metal3 > $(ECO_BAD)/masks_metal3.log \
	  || { cat $(ECO_BAD)/masks_metal3.log; exit 1; }
	$(call eco_expect_failure,masks_list,$(COMPARE_MASKS) --new $(ECO_BAD)/metal3.gds --expect-changed Metal2)
	$(PYTHON) tests/cases/damage_gds.py instance $< $(ECO_BAD)/instance.gds
	$(call eco_expect_failure,masks_instance,$(COMPARE_MASKS) --new $(ECO_BAD)/instance.gds --expect-changed "")
	$(PYTHON) tests/cases/damage_gds.py eco-metal4 $< $(ECO_BAD)/eco_metal4.gds
	$(call eco_expect_failure,eco_fill,$(PYTHON) scripts/eco_fill.py --released $< \
	  --filled $(ECO_BAD)/eco_metal4.gds --layers Metal2 --out $(ECO_BAD)/eco_fill.gds)
	rm -f $(ECO_BAD)/metal3.gds $(ECO_BAD)/instance.gds $(ECO_BAD)/eco_metal4.gds

# ---------------------------------------------------------------- bad edits
# Each edit of tests/cases/eco_*.tcl runs in place of the change on the
# same start, and the stage must stop on it with its own message.
ECO_BAD_EDITS := $(sort $(wildcard tests/cases/eco_*.tcl))

eco-edit-bad: $(ECO_BUILD)/start.odb
	mkdir -p $(ECO_BAD)
	[ -n "$(ECO_BAD_EDITS)" ] || { echo "eco-edit-bad: no bad edit in tests/cases"; exit 1; }
	for case in $(ECO_BAD_EDITS); do \
	  name=$$(basename $$case .tcl); expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if ECO_STEP=edit ECO_SCRIPT=$(abspath $$case) ECO_NO_WRITE=1 BUILD_DIR=$(abspath $(ECO_BUILD)) \
	     ECO_SOURCE=$(abspath $(ECO_SRC)) $(LAYOUT) flow/eco.tcl > $(ECO_BAD)/$$name.log 2>&1; then \
	    echo "$$name: the edit stage passed a bad edit"; exit 1; \
	  fi; \
	  grep -q -- "$$expected" $(ECO_BAD)/$$name.log \
	    || { echo "$$name: stopped without '$$expected'"; tail -5 $(ECO_BAD)/$$name.log; exit 1; }; \
	  echo "$$name: stopped on '$$expected'"; \
	done

# ---------------------------------------------------------------- own checks
# The project's checks of release 2.0 on the changed layout. The spare
# check counts the wired spares as used and holds the rest to their ties;
# the scan chains are those of release 2.0.
ECO_CHECKS := check-fill check-fill-bad scan-sim-final fill-timing timing-correlation check-slew check-slew-fill

eco-check-spares: $(ECO_BUILD)/final.def
	CHECK_USED=$(abspath $(ECO_BUILD)/eco_used.txt) CHECK_DEF=$(abspath $(ECO_BUILD)/final.def) \
	  $(OPEN_LAYOUT) scripts/check_spares.tcl

# With one wired spare left off the list, the check must fail on its
# inputs.
eco-check-spares-bad: $(ECO_BUILD)/final.def
	mkdir -p $(ECO_BAD)
	tail -n +2 $(ECO_BUILD)/eco_used.txt > $(ECO_BAD)/eco_used.txt
	if CHECK_USED=$(abspath $(ECO_BAD)/eco_used.txt) CHECK_DEF=$(abspath $(ECO_BUILD)/final.def) \
	   $(OPEN_LAYOUT) scripts/check_spares.tcl > $(ECO_BAD)/check_spares.log 2>&1; then \
	  echo "check_spares passed a wired spare as unused"; exit 1; \
	else \
	  grep "^FAIL" $(ECO_BAD)/check_spares.log; \
	fi

eco-checks: eco-spare-census eco-spare-census-bad eco-check-spares eco-check-spares-bad eco-masks eco-masks-bad \
            eco-edit-bad
	$(ECO_MAKE) -k $(ECO_CHECKS)

# ---------------------------------------------------------------- picture
# The changed nets alone over the cells of release 2.1.
picture-eco: $(ECO_BUILD)/final.def
	PICTURE_DEF=$(abspath $(ECO_BUILD)/final.def) PICTURE_NETS=$(abspath $(ECO_BUILD)/eco_nets.txt) \
	  PICTURE_PNG=$(abspath $(ECO_BUILD)/eco.png) PICTURE_WIDTH=850 QT_QPA_PLATFORM=offscreen \
	  $(OPEN_LAYOUT) flow/eco_picture.tcl | grep "^eco_picture"
	mkdir -p doc/images
	convert $(ECO_BUILD)/eco.png -resize 640x -colors 48 PNG8:doc/images/layout_r21.png

# ---------------------------------------------------------------- release
# As for release 2.0: the release bars, then the own checks, the hand-off
# views from the ECO database and every hand-off check against this run.
ECO_RELEASE_CHECKS = $(ECO_CHECKS) $(HANDOFF_CHECKS)

eco-release: eco
	status=0; \
	signoff run signoff/$(ECO_CONFIG).toml -j 8 --release --out $(ECO_SIGNOFF) || status=1; \
	$(MAKE) -k eco-spare-census eco-spare-census-bad eco-check-spares eco-check-spares-bad eco-masks eco-masks-bad \
	  eco-edit-bad || status=1; \
	$(MAKE) eco-handoff || status=1; \
	exit $$status

# The hand-off views of the change and their checks, against the last
# sign-off run of the same build.
eco-handoff:
	$(ECO_MAKE) -k handoff $(ECO_RELEASE_CHECKS)

.PHONY: picture-eco eco-spare-census eco-spare-census-bad eco-source eco-synth eco-cones eco eco-masks eco-masks-bad eco-edit-bad \
        eco-check-spares eco-check-spares-bad eco-checks eco-release eco-handoff

endif
