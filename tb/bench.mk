# ============================================================================
# bench.mk : register tests of release 1.2, and its ID on release 1.1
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
	  -o bench $(BENCH_CELLS) $(BENCH_R11)/tb/sg13g2_slgcp_1.sv $$files \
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

.PHONY: core-regs-bench bench-on-1.1
