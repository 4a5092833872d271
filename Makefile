# ============================================================================
# Makefile : chip build from RTL through layout and sign-off
# ============================================================================

DESIGN  := esino_iommu
CONFIG  := $(DESIGN)_c
BUILD   := build/$(CONFIG)
CI_DIR  := build/ci

RTL     := $(sort $(wildcard rtl/*.sv))
SDC     := constraints/func.sdc
SDCS    := $(sort $(wildcard constraints/*.sdc))
FLOW    := flow/setup.tcl flow/settings.tcl flow/views.tcl flow/scan.tcl flow/extract.tcl

export DESIGN
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR := $(abspath $(BUILD))
export SDC_FILE  := $(abspath $(SDC))
export TMPDIR    := /tmp
PYTHON          := $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: all synth floorplan place cts global_route route final final.gds handoff signoff ci model equivalence early bench \
        fourstate check-floorplan check-floorplan-bad picture picture-final clean group-table-bench FORCE
.DELETE_ON_ERROR:

all: place

include tools/tools.mk
-include model/model.mk
include earlier.mk
include tb/bench.mk
include tb/cdc.mk
include formal/formal.mk
include eco/eco.mk

$(BUILD) $(CI_DIR):
	mkdir -p $@

# ---------------------------------------------------------------- stamps
# A stamp holds the hash of its stage's input files and settings. It is
# rewritten only when that hash changes, so a stage is redone on a change
# of content and never on a change of date alone.
define stamp
$(BUILD)/$(1).stamp: $(3) FORCE | $(BUILD)
	@{ sha256sum $(2) $(3); echo '$(4)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,$(RTL) $(SDCS) $(SYNTH_FILES),,$(SYNTH_SETTINGS)))
$(eval $(call stamp,floorplan,$(FLOW) flow/floorplan.tcl flow/pads.tcl flow/macros.tcl \
  flow/pdn.tcl $(SDCS) $(LAYOUT_FILES),$(BUILD)/synth.v,$(LAYOUT_SETTINGS)))
$(eval $(call stamp,place,$(FLOW) flow/place.tcl flow/spares.tcl $(SDCS) $(LAYOUT_FILES),$(BUILD)/floorplan.odb,$(LAYOUT_SETTINGS)))
$(eval $(call stamp,cts,$(FLOW) flow/corners.tcl flow/cts.tcl $(SDCS) $(LAYOUT_FILES),$(BUILD)/place.odb,$(LAYOUT_SETTINGS)))
$(eval $(call stamp,global_route,$(FLOW) flow/corners.tcl flow/global_route.tcl $(wildcard flow/decap.tcl) \
  $(SDCS) $(LAYOUT_FILES),$(BUILD)/cts.odb,$(LAYOUT_SETTINGS)))
$(eval $(call stamp,route,$(FLOW) flow/corners.tcl flow/route.tcl $(wildcard flow/filler.tcl) $(SDCS) \
  $(LAYOUT_FILES),$(BUILD)/global_route.odb,$(LAYOUT_SETTINGS)))
$(eval $(call stamp,final,$(FLOW) flow/corners.tcl flow/final.tcl $(SDCS) $(LAYOUT_FILES),$(BUILD)/route.odb,$(LAYOUT_SETTINGS)))
$(eval $(call stamp,equivalence,$(RTL) $(EQUIV_FILES) $(BUILD)/place.v,$(BUILD)/place.odb,))

# ---------------------------------------------------------------- stages
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(SYNTHESIZE) > $(BUILD)/synth.log 2>&1 || { tail -30 $(BUILD)/synth.log; exit 1; }
	grep -h "FLOW-040" $(BUILD)/synth.log || true

floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	NETLIST=$(abspath $(BUILD)/synth.v) $(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 \
	  || { tail -30 $(BUILD)/floorplan.log; exit 1; }

place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -30 $(BUILD)/place.log; exit 1; }
	grep -A12 "^placed timing" $(BUILD)/place.log

cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(LAYOUT) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -30 $(BUILD)/cts.log; exit 1; }
	sed -n '/^cts clock trees/,$$p' $(BUILD)/cts.log | grep -v '^wrote\|^\[WARNING'

global_route: $(BUILD)/global_route.odb
$(BUILD)/global_route.odb: $(BUILD)/global_route.stamp
	$(LAYOUT) flow/global_route.tcl > $(BUILD)/global_route.log 2>&1 \
	  || { tail -30 $(BUILD)/global_route.log; exit 1; }
	sed -n '/^global_route clock trees/,$$p' $(BUILD)/global_route.log | grep -v '^wrote\|^\[WARNING'

route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(LAYOUT) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -30 $(BUILD)/route.log; exit 1; }

final: $(BUILD)/final.def
$(BUILD)/final.def: $(BUILD)/final.stamp
	$(LAYOUT) flow/final.tcl > $(BUILD)/final.log 2>&1 || { tail -30 $(BUILD)/final.log; exit 1; }
	sed -n '/^final clock trees/,$$p' $(BUILD)/final.log | grep -v '^wrote\|^\[WARNING'

# The GDS script comes with the finishing step, and the target with it.
ifneq ($(wildcard scripts/make_gds.sh),)
final.gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.def scripts/make_gds.sh $(wildcard scripts/*_gds.py) scripts/gds_layers.py
	sh scripts/make_gds.sh $(abspath $<) $(abspath $@) > $(BUILD)/final_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/final_gds.log; exit 1; }
endif

# ---------------------------------------------------------------- hand-off
# Abstract, netlists and pad order in one session, each
# mode's constraints, each corner's timing model and each RC corner's
# parasitics in a session of its own.
HANDOFF       := $(BUILD)/handoff
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef \
                 $(foreach mode,func scan_shift mbist,$(HANDOFF)/$(DESIGN)_$(mode).sdc) \
                 $(foreach corner,slow typ fast,$(HANDOFF)/$(DESIGN)_$(corner).lib) \
                 $(foreach rc,nom max min,$(HANDOFF)/$(DESIGN)_$(rc).spef) \
                 $(HANDOFF)/$(DESIGN).gds.sha256 $(HANDOFF)/$(DESIGN)_registers.csv

handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).lef: $(BUILD)/final.def flow/handoff.tcl
	HANDOFF_STEP=views $(LAYOUT) flow/handoff.tcl > $(BUILD)/handoff_views.log 2>&1 \
	  || { tail -20 $(BUILD)/handoff_views.log; exit 1; }

$(HANDOFF)/$(DESIGN)_%.sdc: $(BUILD)/final.def flow/handoff.tcl $(SDCS)
	HANDOFF_STEP=sdc HANDOFF_MODE=$* $(LAYOUT) flow/handoff.tcl > $(BUILD)/handoff_sdc_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/handoff_sdc_$*.log; exit 1; }

$(HANDOFF)/$(DESIGN)_%.lib: $(BUILD)/final.def flow/handoff.tcl $(SDCS)
	HANDOFF_STEP=model HANDOFF_CORNER=$* $(LAYOUT) flow/handoff.tcl > $(BUILD)/handoff_model_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/handoff_model_$*.log; exit 1; }

# Parasitics at each RC corner are those that the final stage extracted
# and timed.
$(HANDOFF)/$(DESIGN)_%.spef: $(BUILD)/final.def
	mkdir -p $(@D)
	cp $(BUILD)/final_$*.spef $@

# The checksum is written only when sign-off's record of the run names
# this very GDS and DEF and passed them, so the hand-off follows sign-off.
SIGNOFF_RUN := build/signoff/$(CONFIG)

$(HANDOFF)/$(DESIGN).gds.sha256: $(HANDOFF)/$(DESIGN).gds $(SIGNOFF_RUN)/report.json scripts/check_gds.py
	$(PYTHON) scripts/check_gds.py --gds $< --def $(BUILD)/final.def --report $(SIGNOFF_RUN)/report.json \
	  --gds-input $(BUILD)/final.gds --def-input $(BUILD)/final.def --out $@

# Each release's RTL is held to the row of its own revision.
REGISTER_RTL      := rtl
REGISTER_REVISION := 03h
REGISTER_MAP       = $(PYTHON) scripts/register_map.py --rtl $(REGISTER_RTL) --revision $(REGISTER_REVISION)

$(HANDOFF)/$(DESIGN)_registers.csv: $(RTL) doc/interface.rst scripts/register_map.py
	mkdir -p $(@D)
	$(REGISTER_MAP) --doc doc/interface.rst --out $@

# ---------------------------------------------------------------- hand-off checks
# Each view against what sign-off judged: the netlists that LVS compared,
# the constraints that timing read at the slow corner, the GDS that DRC and
# LVS passed, and the register map of the interface document.
HANDOFF_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PAD_LIBERTY     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
BAD             := $(BUILD)/bad

check-netlist:
	$(PYTHON) scripts/check_netlist.py --handoff $(HANDOFF)/$(DESIGN).v --signoff $(SIGNOFF_RUN)/layout/final.v --cells
	$(PYTHON) scripts/check_netlist.py --label supplies --handoff $(HANDOFF)/$(DESIGN)_supplies.v \
	  --signoff $(SIGNOFF_RUN)/layout/final.pg.v

CHECK_SDC = $(PYTHON) scripts/check_sdc.py --design $(DESIGN) --timing $(SIGNOFF_RUN)/timing \
  --constraints constraints --liberty $(HANDOFF_LIBERTY) --pad-liberty $(PAD_LIBERTY)

# The timer must read each file back without a warning.
check-sdc:
	$(CHECK_SDC) --handoff $(HANDOFF)
	for mode in func scan_shift mbist; do \
	  CHECK_NETLIST=$(abspath $(HANDOFF)/$(DESIGN).v) CHECK_SDC=$(abspath $(HANDOFF))/$(DESIGN)_$$mode.sdc \
	    $(OPEN_LAYOUT) scripts/read_sdc_back.tcl > $(BUILD)/read_sdc_back_$$mode.log 2>&1; \
	  status=$$?; grep "read-back" $(BUILD)/read_sdc_back_$$mode.log; [ $$status -eq 0 ] || exit 1; \
	done

check-gds:
	$(PYTHON) scripts/check_gds.py --gds $(HANDOFF)/$(DESIGN).gds --def $(BUILD)/final.def \
	  --report $(SIGNOFF_RUN)/report.json --gds-input $(BUILD)/final.gds \
	  --def-input $(BUILD)/final.def --out $(HANDOFF)/$(DESIGN).gds.sha256

check-registers:
	$(REGISTER_MAP) --doc doc/interface.rst --out $(HANDOFF)/$(DESIGN)_registers.csv

# Each damaged copy must make its check fail; the target passes only then.
define expect_failure
if $(2) > $(BAD)/$(1).log 2>&1; then echo "$(1): the check passed a damaged copy"; exit 1; \
else grep "^FAIL\|differs" $(BAD)/$(1).log | head -5; fi
endef

check-netlist-bad:
	mkdir -p $(BAD)
	$(PYTHON) tests/cases/damage_copy.py netlist $(HANDOFF)/$(DESIGN).v $(BAD)/$(DESIGN).v
	$(call expect_failure,netlist,$(PYTHON) scripts/check_netlist.py --handoff $(BAD)/$(DESIGN).v \
	  --signoff $(SIGNOFF_RUN)/layout/final.v)

check-sdc-bad:
	mkdir -p $(BAD)/sdc
	cp $(HANDOFF)/$(DESIGN)_scan_shift.sdc $(HANDOFF)/$(DESIGN)_mbist.sdc $(BAD)/sdc/
	$(PYTHON) tests/cases/damage_copy.py sdc $(HANDOFF)/$(DESIGN)_func.sdc $(BAD)/sdc/$(DESIGN)_func.sdc
	$(call expect_failure,sdc,$(CHECK_SDC) --handoff $(BAD)/sdc)

check-gds-bad:
	mkdir -p $(BAD)
	$(PYTHON) tests/cases/damage_copy.py report $(SIGNOFF_RUN)/report.json $(BAD)/report.json \
	  $(BUILD)/final.gds
	$(call expect_failure,gds_report,$(PYTHON) scripts/check_gds.py --gds $(HANDOFF)/$(DESIGN).gds \
	  --def $(BUILD)/final.def --report $(BAD)/report.json --out $(BAD)/gds_report.sha256)
	$(PYTHON) tests/cases/damage_copy.py gds $(HANDOFF)/$(DESIGN).gds $(BAD)/$(DESIGN).gds
	$(call expect_failure,gds_byte,$(PYTHON) scripts/check_gds.py --gds $(BAD)/$(DESIGN).gds \
	  --def $(BUILD)/final.def --report $(SIGNOFF_RUN)/report.json --out $(BAD)/gds_byte.sha256)
	rm -f $(BAD)/$(DESIGN).gds

OTHER_REVISION = $(if $(filter 01h,$(REGISTER_REVISION)),02h,01h)

check-registers-bad:
	mkdir -p $(BAD)
	$(PYTHON) tests/cases/damage_copy.py document doc/interface.rst $(BAD)/interface.rst
	$(call expect_failure,registers,$(REGISTER_MAP) --doc $(BAD)/interface.rst)
	$(call expect_failure,registers_revision,$(PYTHON) scripts/register_map.py --rtl $(REGISTER_RTL) \
	  --revision $(OTHER_REVISION) --doc doc/interface.rst)

# The abstract is held to the final DEF, with the technology and cell
# views for the shapes that the DEF only names, and the pad order view to
# the specification's pad order.
VIEW_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
VIEW_LEFS    := $(VIEW_LEF_DIR)/sg13g2_stdcell.lef $(VIEW_LEF_DIR)/sg13g2_io.lef \
                $(VIEW_LEF_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
CHECK_LEF     = $(PYTHON) scripts/check_lef.py --def $(BUILD)/final.def \
                --tech-lef $(VIEW_LEF_DIR)/sg13g2_tech.lef $(addprefix --cell-lef ,$(VIEW_LEFS))
CHECK_PADS    = $(PYTHON) scripts/check_pads.py --spec doc/specification.rst --pitch-section 18.2

$(HANDOFF)/$(DESIGN)_pads.csv: $(HANDOFF)/$(DESIGN).lef ;

check-lef: $(HANDOFF)/$(DESIGN).lef $(BUILD)/final.def
	$(CHECK_LEF) --lef $<

check-pads: $(HANDOFF)/$(DESIGN)_pads.csv
	$(CHECK_PADS) --pads $<

# Each damaged copy of a view must make its check fail; the target passes
# only then.
define bad_view
$(1)-bad: $(2) $(BUILD)/final.def
	mkdir -p $(BUILD)/$(subst -,_,$(1))_bad
	$(PYTHON) tests/cases/$(3).py $(2) $(BUILD)/$(subst -,_,$(1))_bad/$(notdir $(2))
	if $(4) $(BUILD)/$(subst -,_,$(1))_bad/$(notdir $(2)) > $(BUILD)/$(subst -,_,$(1))_bad.log 2>&1; then \
	  echo "$(1) passed a damaged $(notdir $(2))"; exit 1; \
	else \
	  grep "^FAIL" $(BUILD)/$(subst -,_,$(1))_bad.log; \
	fi
endef
$(eval $(call bad_view,check-lef,$(HANDOFF)/$(DESIGN).lef,bad_lef,$(CHECK_LEF) --lef))
$(eval $(call bad_view,check-pads,$(HANDOFF)/$(DESIGN)_pads.csv,swap_pads,$(CHECK_PADS) --pads))

# The pad table of the integration notes, from the pad order view.
pad-table: $(HANDOFF)/$(DESIGN)_pads.csv $(BUILD)/final.def
	$(PYTHON) scripts/pad_table.py --pads $< --def $(BUILD)/final.def --out doc/pads_generated.rst

# The move of every pad from the die of releases 1.0 to 1.2 to the compact
# die, from the two pad tables.
pad-moves: doc/pads_generated.rst doc/pads_r12_generated.rst scripts/pad_moves.py
	$(PYTHON) scripts/pad_moves.py --old doc/pads_r12_generated.rst --new doc/pads_generated.rst \
	  --old-name 1.2 --new-name 2.0 --out doc/pads_moved_generated.rst

.PHONY: check-lef check-pads check-lef-bad check-pads-bad pad-table pad-moves

HANDOFF_CHECKS := check-gds check-lef check-liberty check-netlist check-sdc check-pads check-registers \
                  check-gds-bad check-lef-bad check-liberty-bad check-netlist-bad check-sdc-bad \
                  check-pads-bad check-registers-bad
check-handoff: $(HANDOFF_CHECKS)

.PHONY: check-netlist check-sdc check-gds check-registers check-netlist-bad check-sdc-bad \
        check-gds-bad check-registers-bad check-handoff

# ---------------------------------------------------------------- checks
equivalence: $(BUILD)/equivalence.pass
$(BUILD)/equivalence.pass: $(BUILD)/equivalence.stamp
	$(EQUIV_CHECK)
	touch $@

check-floorplan: $(BUILD)/place.odb
	$(OPEN_LAYOUT) scripts/check_floorplan.tcl

# The bad case must make the check fail; the target passes only then.
check-floorplan-bad: $(BUILD)/place.odb
	if FLOORPLAN_CASE=$(abspath tests/cases/bad_floorplan.tcl) \
	   $(OPEN_LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  grep "^FAIL" $(BUILD)/check_floorplan_bad.log; \
	fi

# ---------------------------------------------------------------- finishing checks
# Spare groups are held to their targets after placement and again on the
# final database, decap and filler on the final database alone.
check-spares: $(BUILD)/place.def $(BUILD)/final.def
	CHECK_PLACED=1 CHECK_DEF=$(abspath $(BUILD)/place.def) $(OPEN_LAYOUT) scripts/check_spares.tcl
	CHECK_DEF=$(abspath $(BUILD)/final.def) $(OPEN_LAYOUT) scripts/check_spares.tcl

check-fill: $(BUILD)/final.def
	CHECK_DEF=$(abspath $(BUILD)/final.def) $(OPEN_LAYOUT) scripts/check_fill.tcl

# Each bad case must make its check fail; the target passes only then.
define bad_case
$(1)-bad: $(BUILD)/final.def
	if CHECK_DEF=$(abspath $(BUILD)/final.def) CHECK_CASE=$(abspath tests/cases/$(2).tcl) \
	   $(OPEN_LAYOUT) scripts/$(3).tcl > $(BUILD)/$(3)_bad.log 2>&1; then \
	  echo "$(3) passed a bad case"; exit 1; \
	else \
	  grep "^FAIL" $(BUILD)/$(3)_bad.log; \
	fi
endef
$(eval $(call bad_case,check-spares,bad_spares,check_spares))
$(eval $(call bad_case,check-fill,bad_fill,check_fill))

.PHONY: check-spares check-fill check-spares-bad check-fill-bad

# Transitions of data, clock and test-tree nets on the final database, in
# every mode at both corners, with the scan_en and test_mode trees timed
# with their case analysis lifted, and the monitor pads' pins with their
# pad arc timed. The monitor pads fail in every scene, a listed miss
# (README, Known issues), so this target ends with exit 1.
SLEW_REPORT = $(OPEN_LAYOUT) scripts/slew_report.tcl

check-slew: $(BUILD)/final.def
	SLEW_OUT=$(abspath $(BUILD)/slew_report.txt) $(SLEW_REPORT) > $(BUILD)/slew_report.log 2>&1; status=$$?; \
	  grep "^PASS\|^FAIL\|^board-load:\|^slew-report" $(BUILD)/slew_report.log; exit $$status

# The same with the extraction that puts the fill's rectangles on the
# ground net, which fill-timing writes.
check-slew-fill: fill-timing
	SLEW_PARASITICS=final_fill SLEW_OUT=$(abspath $(BUILD)/slew_report_fill.txt) $(SLEW_REPORT) \
	  > $(BUILD)/slew_report_fill.log 2>&1; status=$$?; \
	  grep "^PASS\|^FAIL\|^board-load:\|^slew-report" $(BUILD)/slew_report_fill.log; exit $$status

# One scan-enable buffer given the enables of twenty others must fail the
# tree check; the target passes only then.
check-slew-bad: $(BUILD)/final.def
	if CHECK_CASE=$(abspath tests/cases/bad_slew.tcl) $(SLEW_REPORT) > $(BUILD)/slew_report_bad.log 2>&1; then \
	  echo "slew_report passed a bad case"; exit 1; \
	else \
	  grep "^FAIL scan-enable-tree" $(BUILD)/slew_report_bad.log; \
	fi

.PHONY: check-slew check-slew-fill check-slew-bad

# Metal fill lies in the GDS alone, so its cost is timed here: the final
# database is extracted with and without the fill's rectangles, and every
# slack with fill must stay at zero or above.
fill-timing: $(BUILD)/final.gds flow/fill_timing.tcl scripts/fill_shapes.py scripts/gds_layers.py
	$(PYTHON) scripts/fill_shapes.py --gds $(BUILD)/final.gds --out $(BUILD)/fill_shapes.txt
	$(LAYOUT) flow/fill_timing.tcl > $(BUILD)/fill_timing.log 2>&1; status=$$?; \
	  grep ' transitions ' $(BUILD)/fill_timing.log; sed -n '/^scene /,$$p' $(BUILD)/fill_timing.log; exit $$status

# The final layout without its decap cells, for the drop analysis before
# decap (signoff/esino_iommu_no_decap.toml).
no-decap: $(BUILD)/final_no_decap.def
$(BUILD)/final_no_decap.def: $(BUILD)/final.def scripts/no_decap.tcl
	CHECK_DEF=$(abspath $<) OUT_DEF=$(abspath $@) $(OPEN_LAYOUT) scripts/no_decap.tcl | grep -v '^\['

# The placed cells of the final layout by kind.
census: $(BUILD)/final.def
	CHECK_DEF=$(abspath $(BUILD)/final.def) $(OPEN_LAYOUT) scripts/cell_census.tcl | grep -v '^\['

# Flow against sign-off on the same database: the worst setup and hold
# slack of every mode and corner, from the final stage's log and the last
# sign-off report.
timing-correlation:
	$(PYTHON) scripts/timing_correlation.py --flow-log $(BUILD)/final.log \
	  --report $(SIGNOFF_RUN)/report.json

.PHONY: fill-timing census timing-correlation no-decap

# Cell density and routing demand by floorplan region (central column,
# each macro channel, beside the keep-out) at global routing, from the
# router's guides and congestion report.
region-report: $(BUILD)/global_route.odb
	CHECK_DEF=$(abspath $(BUILD)/global_route.def) REGION_GUIDE=$(abspath $(BUILD)/global_route.guide) \
	  REGION_CONGESTION=$(abspath $(BUILD)/global_route_congestion.rpt) \
	  $(OPEN_LAYOUT) scripts/region_report.tcl > $(BUILD)/region_report.log 2>&1; status=$$?; \
	  sed -n '/^region /,$$p' $(BUILD)/region_report.log; [ $$status -eq 0 ] || { tail -5 $(BUILD)/region_report.log; exit 1; }

.PHONY: region-report

# Supply feed points for the drop analysis, printed for the sign-off
# configuration.
power-sources: $(BUILD)/final.def
	CHECK_DEF=$(abspath $(BUILD)/final.def) $(OPEN_LAYOUT) scripts/power_sources.tcl | grep -v '^\['

.PHONY: power-sources

# ---------------------------------------------------------------- timing model
# Each corner's timing model is timed alone in a wrapper with the ports'
# constraints, and its port slacks are set against sign-off's flat timing
# of the same layout. Flat timing is redone with and without the board's
# driver, and by the model's writer, to find the cause of each difference.
# The tolerance of 10 ps covers the writer's own timer, which puts up to
# 9.7 ps of optimism into the slow model's inbound hold (a 15 ps lower
# slew at the link clock mux than sign-off's timer computes).
LIBERTY_CHECK    = $(PYTHON) scripts/check_liberty.py --signoff $(SIGNOFF_RUN) --def $(BUILD)/final.def \
                   --build $(BUILD) --timer "$(OPEN_LAYOUT)" --writer "$(LAYOUT)" --tolerance-ps 10
LIBERTY_VIEWS    = $(foreach corner,slow typ fast,$(HANDOFF)/$(DESIGN)_$(corner).lib) $(HANDOFF)/$(DESIGN).lef

check-liberty: $(LIBERTY_VIEWS)
	$(LIBERTY_CHECK) --handoff $(HANDOFF) --work $(BUILD)/check_liberty

# Damaged copies of the models must fail on each damage; the target
# passes only then.
check-liberty-bad: $(LIBERTY_VIEWS)
	$(PYTHON) tests/cases/bad_liberty.py $(HANDOFF) $(BUILD)/check_liberty_bad/handoff
	if $(LIBERTY_CHECK) --handoff $(BUILD)/check_liberty_bad/handoff --work $(BUILD)/check_liberty_bad \
	   --corners slow fast > $(BUILD)/check_liberty_bad.log 2>&1; then \
	  echo "check_liberty passed damaged models"; exit 1; \
	fi
	grep "^FAIL slow link_in_data\[0\] hold .*no arc" $(BUILD)/check_liberty_bad.log
	grep "^FAIL slow link_in_valid setup .*optimistic" $(BUILD)/check_liberty_bad.log
	grep "^FAIL corners" $(BUILD)/check_liberty_bad.log
	grep "^FAIL slow limits .*link_in_valid" $(BUILD)/check_liberty_bad.log

.PHONY: check-liberty check-liberty-bad

# ---------------------------------------------------------------- scan
scan-sim: $(BUILD)/place.odb
	tclsh scripts/scan_sim.tcl $(BUILD)/place.v $(BUILD)/scan_chains.txt $(BUILD)/scan_sim

scan-sim-final: $(BUILD)/final.def
	tclsh scripts/scan_sim.tcl $(BUILD)/final.v $(BUILD)/scan_chains.txt $(BUILD)/scan_sim_final

# The netlist with chain 3 cut must fail the simulation on that chain; the
# target passes only then.
scan-sim-bad: $(BUILD)/place.odb
	mkdir -p $(BUILD)/scan_sim_bad
	tclsh tests/cases/cut_chain.tcl $(BUILD)/place.v $(BUILD)/scan_chains.txt $(BUILD)/scan_sim_bad/cut.v
	if tclsh scripts/scan_sim.tcl $(BUILD)/scan_sim_bad/cut.v $(BUILD)/scan_chains.txt \
	     $(BUILD)/scan_sim_bad > $(BUILD)/scan_sim_bad.log 2>&1; then \
	  echo "scan_sim passed a cut chain"; exit 1; \
	fi
	grep "^chain\|^FAIL" $(BUILD)/scan_sim_bad.log
	grep -q "scan shift failed on chain 3" $(BUILD)/scan_sim_bad.log

.PHONY: scan-sim scan-sim-final scan-sim-bad

# The picture is drawn large enough to show the cells, then cut down to a
# small palette image for the documents.
picture: $(BUILD)/place.odb
	PICTURE_DEF=$(abspath $(BUILD)/place.def) PICTURE_PNG=$(abspath $(BUILD)/place.png) \
	  PICTURE_WIDTH=850 PICTURE_POWER=0 QT_QPA_PLATFORM=offscreen $(OPEN_LAYOUT) flow/picture.tcl
	mkdir -p doc/images
	convert $(BUILD)/place.png -resize 640x -colors 48 PNG8:doc/images/placement.png

# The routed picture of the README, drawn the same way from the final DEF.
picture-final: $(BUILD)/final.def
	PICTURE_DEF=$(abspath $(BUILD)/final.def) PICTURE_PNG=$(abspath $(BUILD)/final.png) \
	  PICTURE_WIDTH=850 PICTURE_POWER=0 QT_QPA_PLATFORM=offscreen $(OPEN_LAYOUT) flow/picture.tcl
	mkdir -p doc/images
	convert $(BUILD)/final.png -resize 640x -colors 48 PNG8:doc/images/layout.png

# The sign-off configuration is that of release 2.1, whose sources are
# the patched copies in build/eco/src.
bench: eco-source | $(CI_DIR)
	signoff run signoff/$(CONFIG).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench

# The group table's own bench forces upsets into one copy, which the chip
# bench cannot do from the pins. It passes only on a closing BENCH PASS.
group-table-bench: | $(CI_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module group_table_tb -Mdir $(CI_DIR)/group_table rtl/esino_pkg.sv rtl/group_table.sv \
	  tb/group_table_tb.sv > $(CI_DIR)/group_table_build.log 2>&1 || { tail -20 $(CI_DIR)/group_table_build.log; exit 1; }
	$(CI_DIR)/group_table/Vgroup_table_tb > $(CI_DIR)/group_table.log 2>&1; tail -3 $(CI_DIR)/group_table.log
	grep -q "^BENCH PASS" $(CI_DIR)/group_table.log && ! grep -q "BENCH FAIL" $(CI_DIR)/group_table.log

early: $(BUILD)/place.odb | $(CI_DIR)
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/place.def --out $(CI_DIR)/early

fourstate: | $(CI_DIR)
	$(FOUR_STATE)

ci: bench group-table-bench core-regs-bench place equivalence early fourstate check-floorplan \
    check-floorplan-bad bench-on-1.1 bench-on-2.0 soak cdc-bench cdc-soak cdc-short-reset r20-ci r12-ci earlier-ci

# ---------------------------------------------------------------- sign-off
# Release 2.1 is the metal-only change of eco/eco.mk on the release 2.0
# database that the stages above rebuild. The project's own checks run
# after the sign-off command, whatever its verdict, on the same database,
# and the target fails if either fails. Releases 2.0, 1.2, 1.1 and 1.0
# are signed off from their own commits (earlier.mk).
signoff: signoff-2.1 r20-signoff r12-signoff earlier-signoff

# The queue's proofs and soak runs and the bench's soak runs go with it.
SIGNOFF_21_CHECKS := eco-checks soak cdc-soak cdc-bench-bad cdc-short-reset formal formal-bad formal-faults

signoff-2.1: eco
	status=0; \
	signoff run signoff/$(CONFIG).toml -j 8 --record --out $(ECO_SIGNOFF) || status=1; \
	$(MAKE) -k $(SIGNOFF_21_CHECKS) || status=1; \
	exit $$status

# ---------------------------------------------------------------- release
# A release run judges at the release bars, where nothing may be open and
# the figures are compared with runs/signoff.csv but not recorded, so the
# record comes from a make signoff of the same commit. The project's own
# checks, the hand-off views and their checks then run on the same
# database and against this run's reports (eco-release).
release: eco-release

.PHONY: release signoff-2.1

clean:
	rm -rf $(BUILD) $(CI_DIR)

FORCE:
