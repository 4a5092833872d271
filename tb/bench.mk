# ============================================================================
# bench.mk : chip bench builds, earlier releases and soak runs
# ============================================================================

BENCH_BUILD := build/bench
BENCH_JOBS  ?= 2
BENCH_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_CELLS := $(BENCH_BUILD)/cells.v

# The chip bench builds one coroutine from every test, so the C++ compiler
# is run without optimization to keep the build within minutes.
BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(BENCH_JOBS) \
  --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# ---------------------------------------------------------------- register block
# The unit bench pulses the error and upset inputs around each read, at
# saturation too, which the pins cannot do. It passes only on a closing
# BENCH PASS.
core-regs-bench: | $(CI_DIR)
	$(BENCH_VERILATOR) --top-module core_regs_tb -Mdir $(CI_DIR)/core_regs rtl/esino_pkg.sv rtl/core_regs.sv \
	  tb/ref_model.sv tb/core_regs_tb.sv > $(CI_DIR)/core_regs_build.log 2>&1 \
	  || { tail -20 $(CI_DIR)/core_regs_build.log; exit 1; }
	$(CI_DIR)/core_regs/Vcore_regs_tb > $(CI_DIR)/core_regs.log 2>&1; tail -3 $(CI_DIR)/core_regs.log
	grep -q "^BENCH PASS" $(CI_DIR)/core_regs.log && ! grep -q "BENCH FAIL" $(CI_DIR)/core_regs.log

# ---------------------------------------------------------------- release 1.1 RTL
# The release 1.1 RTL is that of its commit with its patch applied; the
# bench is this one.
BENCH_R11 := $(BENCH_BUILD)/r11

$(BENCH_R11)/design.json: $(EARLIER)/Makefile $(wildcard tb/*.sv) design.json
	rm -rf $(BENCH_R11)
	mkdir -p $(BENCH_R11)
	cp -r $(EARLIER)/rtl $(BENCH_R11)/rtl
	patch -s -p1 -d $(BENCH_R11) < $(EARLIER)/eco/rtl.patch
	cp -r tb design.json $(BENCH_R11)/
	sed -i -e 's|"rtl/|"$(BENCH_R11)/rtl/|g' -e 's|"tb/|"$(BENCH_R11)/tb/|g' $(BENCH_R11)/design.json

# Pad and logic cells from their Liberty functions. The clock gate has a
# state table, which the Liberty models leave out, so the bench's own
# model is added.
$(BENCH_CELLS): tb/bench.mk
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(BENCH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	  read_liberty -ignore_miss_func $(BENCH_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib; \
	  write_verilog -noattr $@"

$(BENCH_R11)/chip/bench: $(BENCH_R11)/design.json $(BENCH_CELLS)
	files=$$($(PYTHON) -c "import json; design = json.load(open('$(BENCH_R11)/design.json')); \
	  print(' '.join(design['bench']['files'] + ['$(BENCH_R11)/tb/sram_models.sv'] + design['files']))") || exit 1; \
	$(BENCH_VERILATOR) --x-initial unique --x-assign unique --top-module esino_tb -Mdir $(BENCH_R11)/chip \
	  -o bench $(BENCH_R11)/tb/sync_skew.sv $(BENCH_CELLS) $(BENCH_R11)/tb/sg13g2_slgcp_1.sv $$files \
	  > $(BENCH_R11)/chip_build.log 2>&1 || { tail -20 $(BENCH_R11)/chip_build.log; exit 1; }

# The spi run reads ID first. On release 1.1 it must end in BENCH FAIL on
# that read; the target passes only then.
bench-on-1.1: $(BENCH_R11)/chip/bench
	$(BENCH_R11)/chip/bench +test=spi +period_ns=7.142 > $(BENCH_R11)/spi.log 2>&1 || true
	grep "ERROR\|BENCH FAIL" $(BENCH_R11)/spi.log | head -3
	grep -q "^BENCH FAIL" $(BENCH_R11)/spi.log \
	  || { echo "bench-on-1.1: the spi run did not fail on release 1.1"; exit 1; }
	grep -q "SPI read 00: 45534e02, expected 45534e03" $(BENCH_R11)/spi.log \
	  || { echo "bench-on-1.1: the spi run failed on release 1.1, but not on the ID"; exit 1; }

# ---------------------------------------------------------------- chip bench
# The synchronizer model is read first, so its sync_cell replaces the
# RTL's, as in sign-off's RTL runs. The queue checker is bound into every
# queue here; sign-off's bench may not reach inside the design, so it
# runs only in these builds and in the queue's unit bench.
BENCH_FILES = $(PYTHON) -c "import json, sys; design = json.load(open(sys.argv[1] + '/design.json')); \
  print(' '.join(sys.argv[1] + '/' + name for name in design['bench']['files'] + ['tb/sram_models.sv'] + design['files']))"

define chip_bench
	files=$$($(BENCH_FILES) $(1)) || exit 1; \
	$(BENCH_VERILATOR) --x-initial unique --x-assign unique --top-module esino_tb -Mdir $(2) -o bench \
	  $(1)/tb/sync_skew.sv $(BENCH_CELLS) $(1)/tb/sg13g2_slgcp_1.sv $$files $(1)/tb/cdc_checks.sv > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
endef

# ---------------------------------------------------------------- release 2.0 RTL
# The RTL of rtl/ is release 2.0's. Its BIST done and fail cross on
# separate bits, and the mbist run must end in BENCH FAIL on the read that
# shows done without fail. Its link reset also clears the SPI pin
# synchronizers, and the spi_after_link_reset run must end in BENCH FAIL
# on a frame ignored after the least time, which reads as a false
# success. The target passes only then.
BENCH_R20 := $(BENCH_BUILD)/r20

$(BENCH_R20)/chip/bench: design.json $(RTL) $(wildcard tb/*.sv) $(BENCH_CELLS)
	mkdir -p $(BENCH_R20)
	$(call chip_bench,.,$(BENCH_R20)/chip)

bench-on-2.0: $(BENCH_R20)/chip/bench
	$(BENCH_R20)/chip/bench +test=mbist +period_ns=7.142 > $(BENCH_R20)/mbist.log 2>&1 || true
	grep "ERROR\|BENCH FAIL" $(BENCH_R20)/mbist.log | head -3
	grep -q "^BENCH FAIL" $(BENCH_R20)/mbist.log \
	  || { echo "bench-on-2.0: the mbist run did not fail on release 2.0"; exit 1; }
	grep -q "ERROR mbist: STATUS .. shows BIST done without fail" $(BENCH_R20)/mbist.log \
	  || { echo "bench-on-2.0: the mbist run failed on release 2.0, but not on the BIST result pair"; exit 1; }
	$(BENCH_R20)/chip/bench +test=spi_after_link_reset +period_ns=7.142 > $(BENCH_R20)/spi_after_link_reset.log 2>&1 || true
	grep "ERROR\|BENCH FAIL" $(BENCH_R20)/spi_after_link_reset.log | head -3
	grep -q "^BENCH FAIL" $(BENCH_R20)/spi_after_link_reset.log \
	  || { echo "bench-on-2.0: the spi_after_link_reset run did not fail on release 2.0"; exit 1; }
	grep -q "ERROR spi_after_link_reset: .* first: .* ignored (status 00h .*), a false success" \
	  $(BENCH_R20)/spi_after_link_reset.log \
	  || { echo "bench-on-2.0: the spi_after_link_reset run failed on release 2.0, but not on an ignored frame"; exit 1; }

# ---------------------------------------------------------------- soak
# The runs that meet the most crossings, under the synchronizer model with
# fixed seeds, on the sources of release 2.1 (rtl and tb with eco/*.patch
# applied to copies). Fixed length: 4 runs and 8 seeds, 4 at a time.
SOAK       := $(BENCH_BUILD)/soak
SOAK_SEEDS := 101 102 103 104 105 106 107 108
SOAK_RUNS  := spi core_reset link_reset directed

$(SOAK)/src/design.json: $(RTL) $(wildcard tb/*.sv) design.json $(sort $(wildcard eco/*.patch))
	rm -rf $(SOAK)/src
	mkdir -p $(SOAK)/src
	cp -r rtl tb design.json $(SOAK)/src/
	for patch in $(sort $(wildcard eco/*.patch)); do patch -s -p1 -d $(SOAK)/src < $$patch || exit 1; done

$(SOAK)/chip/bench: $(SOAK)/src/design.json $(BENCH_CELLS)
	$(call chip_bench,$(SOAK)/src,$(SOAK)/chip)

soak: $(SOAK)/chip/bench
	rm -f $(SOAK)/*.run.log
	for seed in $(SOAK_SEEDS); do for run in $(SOAK_RUNS); do echo "$$run $$seed"; done; done \
	  | xargs -P 4 -n 2 sh -c '$(SOAK)/chip/bench +test=$$0 +seed=$$1 +period_ns=7.142 > $(SOAK)/$$0.$$1.run.log 2>&1; \
	    if grep -q "^BENCH PASS" $(SOAK)/$$0.$$1.run.log && ! grep -q "BENCH FAIL" $(SOAK)/$$0.$$1.run.log; \
	    then echo "PASS soak $$0 seed $$1"; else echo "FAIL soak $$0 seed $$1: $$(grep -m1 "ERROR\|Error" $(SOAK)/$$0.$$1.run.log)"; fi' \
	  | tee $(SOAK)/soak.txt
	test $$(grep -c "^PASS" $(SOAK)/soak.txt) -eq $$(( $(words $(SOAK_SEEDS)) * $(words $(SOAK_RUNS)) ))

.PHONY: core-regs-bench bench-on-1.1 bench-on-2.0 soak
