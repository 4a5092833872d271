# ============================================================================
# tb/cdc.mk : clock-crossing queue bench under synchronizer skew
# ============================================================================

CDC_BUILD := build/cdc
CDC_JOBS  ?= 2
CDC_CELLS := rtl/sync_cell.sv rtl/clock_gate.sv tb/sg13g2_slgcp_1.sv
CDC_BENCH := tb/cdc_checks.sv tb/cdc_fifo_tb.sv

# The skew model is listed first, so its sync_cell replaces the one in rtl/.
CDC_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-ZERODLY -j $(CDC_JOBS) --top-module cdc_fifo_tb

# ---------------------------------------------------------------- runs
# One run is one seed with one chain forced to its extra edge, or none
# forced. The model draws for every other chain in every run.
CDC_FORCES     := none u_sync_write_released u_sync_read_released u_sync_write_ack u_sync_read_ack \
                  u_sync_write_gray[0] u_sync_read_gray[1]
CDC_SEEDS      := 1 2
CDC_EPISODES   := 150
CDC_SOAK_SEEDS := 11 12 13 14 15 16 17 18
CDC_SOAK_RUNS  := 400

# cdc_build DIR QUEUE_SOURCE
define cdc_build
	rm -rf $(1)
	mkdir -p $(1)
	$(CDC_VERILATOR) -Mdir $(1) -o bench tb/sync_skew.sv $(CDC_CELLS) $(2) $(CDC_BENCH) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

# cdc_runs DIR SEEDS FORCES EPISODES EXTRA_PLUSARGS
# Two runs at a time. A run passes only on its closing pass line with no
# error printed before it.
define cdc_runs
	@for seed in $(2); do for force in $(3); do echo "$$seed $$force"; done; done | \
	  xargs -P 2 -n 2 sh -c 'name=$$(echo "$$1" | tr -d "[]"); log=$(1)/run_$$0_$$name.log; \
	    args="+seed=$$0 +episodes=$(4) $(5)"; [ "$$1" = none ] || args="$$args +sync_skew_force=$$1"; \
	    $(1)/bench $$args +verilator+error+limit+1000000 > $$log 2>&1; \
	    if tail -5 $$log | grep -q "^CDC BENCH PASS" && ! grep -q "%Error\|^ERROR\|CDC BENCH FAIL" $$log; \
	    then echo "seed $$0, forced $$1: pass"; \
	    else echo "seed $$0, forced $$1: FAIL ($$log)"; grep -m 2 "%Error\|^ERROR" $$log | cut -c1-240; exit 1; fi' \
	  || { echo "CDC RUNS FAIL"; exit 1; }
	@echo "CDC RUNS PASS"
endef

# ---------------------------------------------------------------- bench
cdc-bench:
	$(call cdc_build,$(CDC_BUILD)/bench,rtl/cdc_fifo.sv)
	$(call cdc_runs,$(CDC_BUILD)/bench,$(CDC_SEEDS),$(CDC_FORCES),$(CDC_EPISODES),)

# Fixed length, more seeds and episodes, outside the mutant path. The
# soak also resets one side again during its own handshake (+rereset).
cdc-soak:
	$(call cdc_build,$(CDC_BUILD)/soak,rtl/cdc_fifo.sv)
	$(call cdc_runs,$(CDC_BUILD)/soak,$(CDC_SOAK_SEEDS),$(CDC_FORCES),$(CDC_SOAK_RUNS),+rereset)

# ---------------------------------------------------------------- bad inputs
# Each patch is applied to a copy of the queue, and one run is made with
# random draws off and one chain forced, so the catch rests on no draw.
# The same run must pass on the queue as it stands, and fail on the patch
# with the message given. Resets are of the minimum length, except where
# the patch harms only under shorter ones: an early release is harmless
# when the reset outlasts the other side's clear, so that check of the
# pointer copy is shown on resets shorter than the minimum.
#   patch                           forced chain            resets   message
CDC_BAD := \
  cdc_unit_write_released_stuck     u_sync_write_released   minimum  "written before the write-side reset at" \
  cdc_check_gray_binary             none                    minimum  "bits in one write edge while neither side was held" \
  cdc_check_release_early           u_sync_write_gray[1]    short    "is not write_gray as sampled" \
  cdc_check_word_overwrite          none                    minimum  "before the read side copied it"

# Faults that the bench does not catch. They are run with every forced
# chain, so a catch would show. The release on the echo alone is caught
# only with resets shorter than the minimum (+short_resets).
CDC_SURVIVORS := cdc_unit_release_on_echo cdc_unit_read_ack_no_reset cdc_unit_write_ack_no_reset

CDC_BAD_ARGS := +seed=1 +episodes=$(CDC_EPISODES) +sync_skew_off +verilator+error+limit+1000000

# cdc_patched NAME: build the queue with tests/cases/NAME.patch in $(CDC_BUILD)/bad/NAME
define cdc_patched
	dir=$(CDC_BUILD)/bad/$$name; rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/cdc_fifo.sv $$dir/rtl/; \
	patch -s -p1 -d $$dir < tests/cases/$$name.patch || { echo "$$name: patch does not apply"; exit 1; }; \
	$(CDC_VERILATOR) -Mdir $$dir -o bench tb/sync_skew.sv $(CDC_CELLS) $$dir/rtl/cdc_fifo.sv $(CDC_BENCH) \
	  > $$dir/build.log 2>&1 || { echo "$$name: build failed"; exit 1; }
endef

cdc-bench-bad:
	$(call cdc_build,$(CDC_BUILD)/good,rtl/cdc_fifo.sv)
	@set -- $(CDC_BAD); \
	while [ $$# -gt 0 ]; do \
	  name=$$1; force=$$2; resets=$$3; message=$$4; shift 4; \
	  $(call cdc_patched); \
	  args="$(CDC_BAD_ARGS)"; [ "$$force" = none ] || args="$$args +sync_skew_force=$$force"; \
	  [ "$$resets" = minimum ] || args="$$args +short_resets"; \
	  $(CDC_BUILD)/good/bench $$args > $$dir/good.log 2>&1; \
	  grep -q "^CDC BENCH PASS" $$dir/good.log || { echo "$$name: the run fails on the queue as it stands ($$dir/good.log)"; exit 1; }; \
	  $$dir/bench $$args > $$dir/run.log 2>&1; \
	  if grep -q "^CDC BENCH PASS" $$dir/run.log; then echo "$$name: not caught"; exit 1; fi; \
	  grep -q "$$message" $$dir/run.log || { echo "$$name: failed without \"$$message\""; grep -m 2 "%Error\|^ERROR" $$dir/run.log; exit 1; }; \
	  echo "$$name, forced $$force, $$resets resets: caught"; grep -m 1 "$$message" $$dir/run.log | sed 's/^.*u_cdc_checks[a-z0-9.]*: //' | cut -c1-200; \
	done
	@for name in $(CDC_SURVIVORS); do \
	  $(call cdc_patched); \
	  caught=; for force in $(CDC_FORCES); do \
	    args="$(CDC_BAD_ARGS)"; [ "$$force" = none ] || args="$$args +sync_skew_force=$$force"; \
	    $(CDC_BUILD)/good/bench $$args > $$dir/good.log 2>&1; \
	    grep -q "^CDC BENCH PASS" $$dir/good.log || continue; \
	    $$dir/bench $$args > $$dir/run.log 2>&1; \
	    grep -q "^CDC BENCH PASS" $$dir/run.log || { caught=$$force; break; }; \
	  done; \
	  if [ -n "$$caught" ]; then echo "$$name: caught with forced chain $$caught, move it to CDC_BAD"; \
	  else echo "$$name: survivor, not caught with any forced chain"; fi; \
	done
	@echo "CDC BAD INPUTS PASS"

# ---------------------------------------------------------------- short reset
# Resets shorter than the minimum pulse width of the reset pins. A read
# reset of a few edges that lands in the write side's handshake ends
# before the write side has seen it, and the read side then copies words
# it has already read. The same seed and forced chain must pass with
# resets of the minimum length, and fail with short ones on the message
# given.
CDC_SHORT_ARGS    := +seed=1 +episodes=$(CDC_EPISODES) +sync_skew_force=u_sync_read_released +verilator+error+limit+1000000
CDC_SHORT_MESSAGE := which holds no unread word

cdc-short-reset:
	$(call cdc_build,$(CDC_BUILD)/short,rtl/cdc_fifo.sv)
	$(CDC_BUILD)/short/bench $(CDC_SHORT_ARGS) > $(CDC_BUILD)/short/minimum.log 2>&1 & \
	$(CDC_BUILD)/short/bench $(CDC_SHORT_ARGS) +short_resets > $(CDC_BUILD)/short/short.log 2>&1; wait
	@grep -q "^CDC BENCH PASS" $(CDC_BUILD)/short/minimum.log \
	  || { echo "cdc-short-reset: the run fails with resets of the minimum length ($(CDC_BUILD)/short/minimum.log)"; exit 1; }
	@if grep -q "^CDC BENCH PASS" $(CDC_BUILD)/short/short.log; then echo "cdc-short-reset: short resets not caught"; exit 1; fi
	@grep -q "$(CDC_SHORT_MESSAGE)" $(CDC_BUILD)/short/short.log \
	  || { echo "cdc-short-reset: failed without \"$(CDC_SHORT_MESSAGE)\""; grep -m 2 "%Error\|^ERROR" $(CDC_BUILD)/short/short.log; exit 1; }
	@echo "minimum resets: pass; short resets: caught"
	@grep -m 2 "$(CDC_SHORT_MESSAGE)\|doubled or out of order" $(CDC_BUILD)/short/short.log | sed 's/^.*u_cdc_checks: //' | cut -c1-200
	@echo "CDC SHORT RESET PASS"

.PHONY: cdc-bench cdc-soak cdc-bench-bad cdc-short-reset
