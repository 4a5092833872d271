# ============================================================================
# bench.mk : release 1.1 tests on the patched and released RTL
# ============================================================================

ECO_BENCH       := build/eco/bench
ECO_SRC_RELEASE := build/eco/src_1.0
ECO_TEST_PATCHES := $(filter-out eco/rtl.patch,$(ECO_PATCHES))
ECO_JOBS        ?= 2

ECO_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_CELLS := $(ECO_BENCH)/cells.v

ECO_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(ECO_JOBS) \
  --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# The chip bench builds one coroutine from every test, so the C++ compiler
# is run without optimization to keep the build within minutes.

# ---------------------------------------------------------------- sources
# The released RTL with every test patch and without the RTL change.
$(ECO_SRC_RELEASE)/design.json: $(RTL) $(wildcard tb/*.sv) design.json $(ECO_TEST_PATCHES) eco/bench.mk
	rm -rf $(ECO_SRC_RELEASE)
	mkdir -p $(ECO_SRC_RELEASE)
	cp -r rtl tb design.json $(ECO_SRC_RELEASE)/
	for patch in $(ECO_TEST_PATCHES); do patch -s -p1 -d $(ECO_SRC_RELEASE) < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(ECO_SRC_RELEASE)/rtl/|g' -e 's|"tb/|"$(ECO_SRC_RELEASE)/tb/|g' \
	  $(ECO_SRC_RELEASE)/design.json

# Pad and logic cells from their Liberty functions, as the scan simulation
# takes them. The clock gate has a state table, which the Liberty models
# leave out, so the bench's own model is added.
$(ECO_CELLS): eco/bench.mk
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	  read_liberty -ignore_miss_func $(ECO_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib; \
	  write_verilog -noattr $@"

# ---------------------------------------------------------------- benches
# $(1) release, $(2) source folder. The chip bench takes its file lists
# from the patched design file.
define eco_bench
$(ECO_BENCH)/$(1)/core_regs/Vcore_regs_tb: $(2)/design.json
	mkdir -p $(ECO_BENCH)/$(1)
	$(ECO_VERILATOR) --top-module core_regs_tb -Mdir $(ECO_BENCH)/$(1)/core_regs $(2)/rtl/esino_pkg.sv \
	  $(2)/rtl/core_regs.sv $(2)/tb/ref_model.sv $(2)/tb/core_regs_tb.sv \
	  > $(ECO_BENCH)/$(1)/core_regs_build.log 2>&1 || { tail -20 $(ECO_BENCH)/$(1)/core_regs_build.log; exit 1; }

$(ECO_BENCH)/$(1)/chip/bench: $(2)/design.json $(ECO_CELLS)
	mkdir -p $(ECO_BENCH)/$(1)
	files=$$$$($(PYTHON) -c "import json; design = json.load(open('$(2)/design.json')); \
	  print(' '.join(design['bench']['files'] + ['$(2)/tb/sram_models.sv'] + design['files']))") || exit 1; \
	$(ECO_VERILATOR) --x-initial unique --x-assign unique --top-module esino_tb -Mdir $(ECO_BENCH)/$(1)/chip \
	  -o bench $(ECO_CELLS) $(2)/tb/sg13g2_slgcp_1.sv $$$$files \
	  > $(ECO_BENCH)/$(1)/chip_build.log 2>&1 || { tail -20 $(ECO_BENCH)/$(1)/chip_build.log; exit 1; }

eco-bench-run-$(1): $(ECO_BENCH)/$(1)/core_regs/Vcore_regs_tb $(ECO_BENCH)/$(1)/chip/bench
	$(ECO_BENCH)/$(1)/core_regs/Vcore_regs_tb > $(ECO_BENCH)/$(1)/core_regs.log 2>&1 || true
	$(ECO_BENCH)/$(1)/chip/bench +test=read_clear +period_ns=7.142 > $(ECO_BENCH)/$(1)/read_clear.log 2>&1 || true
endef
$(eval $(call eco_bench,1.1,$(ECO_SRC)))
$(eval $(call eco_bench,1.0,$(ECO_SRC_RELEASE)))

ECO_LOGS = $(ECO_BENCH)/$(1)/core_regs.log $(ECO_BENCH)/$(1)/read_clear.log

# Each test passes only on a closing BENCH PASS.
eco-bench: eco-bench-run-1.1
	status=0; \
	for log in $(call ECO_LOGS,1.1); do \
	  grep -v "^- " $$log | tail -3; \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then :; else echo "FAIL $$log"; status=1; fi; \
	done; exit $$status

# On release 1.0 each test must end in BENCH FAIL; the target passes only
# then.
eco-bench-on-1.0: eco-bench-run-1.0
	status=0; \
	for log in $(call ECO_LOGS,1.0); do \
	  if grep -q "^BENCH FAIL" $$log; then \
	    grep "ERROR\|BENCH FAIL" $$log | head -5; \
	  else \
	    echo "$$log: the test did not fail on release 1.0"; status=1; \
	  fi; \
	done; exit $$status

.PHONY: eco-bench eco-bench-on-1.0 eco-bench-run-1.1 eco-bench-run-1.0
