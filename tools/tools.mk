# ============================================================================
# tools.mk : tool commands behind the make targets
# ============================================================================

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# ---------------------------------------------------------------- synthesis
# gatesyn reads the slow corner, with the SRAM views last. A run-time copy
# of the pad library drops the analog pad's pad-to-pad arc, whose 1000 ns
# delay stops mapping (MAP-001).
SYNTH_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(abspath $(BUILD))/lib/sg13g2_io_slow.lib \
              $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
              $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_FILES    := tools/synth.tcl tools/tools.mk tools/strip_analog_arcs.awk
SYNTH_SETTINGS := $(SYNTH_LIBS)

$(BUILD)/lib/sg13g2_io_slow.lib: tools/strip_analog_arcs.awk | $(BUILD)
	mkdir -p $(@D)
	awk -f $< $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib > $@

$(BUILD)/synth.v: $(BUILD)/lib/sg13g2_io_slow.lib

SYNTHESIZE = SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_RTL="$(abspath $(RTL))" \
  TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  gatesyn --run-record $(BUILD)/synth.record.json tools/synth.tcl

# ---------------------------------------------------------------- layout
LAYOUT_FILES    := tools/tools.mk $(wildcard tools/hooks/*.tcl)
LAYOUT_SETTINGS := threads=8
export FLOW_HOOKS := $(abspath tools/hooks)

LAYOUT      = laypnr -threads 8 -exit
OPEN_LAYOUT = openroad -threads 8 -exit

# The layout steps extract routed wires with the open tool, which sign-off
# uses too: the router's own extraction did not agree with it (run 10).
export RC_EXTRACT = $(OPEN_LAYOUT) $(abspath flow/extract.tcl)

# ---------------------------------------------------------------- equivalence
# eqcheck refuses inputs in its working folder and paths through links, so
# it runs in the real build folder with its inputs one folder below.
EQUIV_FILES := tools/eqcheck.yaml tools/tools.mk tools/input_pad_buffer.awk
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_DIR    = $(realpath $(BUILD))/eqcheck

# eqcheck holds scan_en low at its port, but takes every pad cell for a box
# and the pad's output for a free input, so the scan enables behind it would
# be free. It reads a run-time copy of the pad library in which the input
# pad is no pad cell, and so a buffer; the other pads stay boxes.
EQUIV_IO_LIB := $(abspath $(BUILD))/lib/sg13g2_io_equiv.lib
EQUIV_LIBS   := $(subst $(abspath $(BUILD))/lib/sg13g2_io_slow.lib,$(EQUIV_IO_LIB),$(SYNTH_LIBS))

$(EQUIV_IO_LIB): tools/input_pad_buffer.awk $(BUILD)/lib/sg13g2_io_slow.lib
	awk -f $< $(BUILD)/lib/sg13g2_io_slow.lib > $@

$(BUILD)/equivalence.pass: $(EQUIV_IO_LIB)

EQUIV_CHECK = rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in && \
  gatesyn ref --top $(DESIGN) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(abspath $(RTL)) \
    > $(EQUIV_DIR)/ref.log 2>&1 && \
  cp $(BUILD)/place.v $(EQUIV_DIR)/in/net.v && \
  cp -r $(BUILD)/synth_stages $(EQUIV_DIR)/in/stages && \
  sed -e 's|@TOP@|$(DESIGN)|g' -e "s|@LIBS@|'$(subst $(space),'$(comma) ',$(strip $(EQUIV_LIBS)))'|" \
    tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml && \
  cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -5 $(EQUIV_DIR)/eqcheck.log; exit $$status

# ---------------------------------------------------------------- simulation
FOUR_STATE = tools/fourstate $(CI_DIR)/fourstate
