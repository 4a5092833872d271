# ============================================================================
# formal/formal.mk : clock-crossing queue proofs
# ============================================================================

FORMAL_DIR    := build/formal
FORMAL_JOBS   := 3
FORMAL_TASKS  := order_2 order_1 release_1 release_2 hold_1 hold_2 handshake_1 handshake_2 gray_1 gray_2 \
                 old_1 old_2 wrap_1 wrap_2
FORMAL_SRC    := formal/queue.sby formal/queue_check.sv formal/sync_cell.sv formal/clock_gate.sv \
                 formal/ports.sv formal/summary.py rtl/cdc_fifo.sv
FORMAL_BAD    := release:release_2 hold:hold_2 handshake:handshake_2 gray:gray_2 order:order_2 old:old_2
FORMAL_FAULTS := $(patsubst tests/cases/formal_fault_%.patch,%,$(wildcard tests/cases/formal_fault_*.patch))

# A fault is run on every property with a shorter time limit, because a
# caught fault fails within seconds, and on the equivalence miter.
FORMAL_FAULT_TASKS   := release_1 release_2 hold_1 hold_2 handshake_1 handshake_2 gray_1 gray_2 \
                        old_1 old_2 order_1 order_2 miter_1 miter_2
FORMAL_FAULT_SECONDS := 120
# Every fault task runs at once. With fewer jobs than tasks, a task that
# has found its counterexample waits for a job to write its trace behind
# the queued proofs, and its time limit ends it as undecided (run 58).
# The solver runner joins the job pool of a parallel make and then runs
# only as many tasks as make has jobs, so it is started outside that
# pool (run 63).
FORMAL_FAULT_JOBS    := $(words $(FORMAL_FAULT_TASKS))
FORMAL_OWN_JOBS      := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL

# Reset handshake check for the fault entries, one verdict line per task
FORMAL_HANDSHAKE_TASKS   := handshake_1 handshake_2 hold_1 hold_2
FORMAL_HANDSHAKE_SECONDS := 60

.PHONY: formal formal-bad formal-faults formal-handshake

# Copy of the sources, the queue optionally patched. The miter compares it
# with cdc_fifo_changed.sv, which is the unchanged queue here.
# $(1) folder, $(2) patch
define formal_copy
	rm -rf $(1) && mkdir -p $(1)/rtl $(1)/formal
	cp rtl/cdc_fifo.sv $(1)/rtl/cdc_fifo.sv
	cp rtl/cdc_fifo.sv $(1)/rtl/cdc_fifo_changed.sv
	cp formal/*.sv formal/queue.sby formal/summary.py $(1)/formal/
	$(if $(2),patch -s $(1)/rtl/cdc_fifo.sv < $(2))
endef

formal: $(FORMAL_SRC)
	$(call formal_copy,$(FORMAL_DIR)/main,,)
	cd $(FORMAL_DIR)/main/formal && \
	  (sby -f -j $(FORMAL_JOBS) queue.sby $(FORMAL_TASKS) > sby.log 2>&1; \
	   $(PYTHON) summary.py $(FORMAL_TASKS))

# every property must fail on its own bad input
formal-bad: $(FORMAL_SRC)
	@status=0; for entry in $(FORMAL_BAD); do \
	  name=$${entry%%:*}; task=$${entry#*:}; folder=$(FORMAL_DIR)/bad_$$name; \
	  rm -rf $$folder && mkdir -p $$folder/rtl $$folder/formal; \
	  cp rtl/cdc_fifo.sv $$folder/rtl/; \
	  cp formal/*.sv formal/queue.sby formal/summary.py $$folder/formal/; \
	  patch -s $$folder/rtl/cdc_fifo.sv < tests/cases/formal_$$name.patch || exit 1; \
	  (cd $$folder/formal && sby -f queue.sby $$task > sby.log 2>&1); \
	  line=$$(cd $$folder/formal && $(PYTHON) summary.py $$task | tail -n 1); \
	  case "$$line" in \
	    *" FAIL "*) echo "PASS formal-bad $$name: $$line";; \
	    *) echo "FAIL formal-bad $$name: $$line"; status=1;; \
	  esac; \
	done; exit $$status

# The reset handshake faults. The unchanged queue must first pass the
# miter against itself, and every fault must then fail at least one task.
formal-faults: $(FORMAL_SRC)
	$(call formal_copy,$(FORMAL_DIR)/fault_none,)
	cd $(FORMAL_DIR)/fault_none/formal && \
	  (sby -f -j $(FORMAL_JOBS) queue.sby miter_1 miter_2 > sby.log 2>&1; $(PYTHON) summary.py miter_1 miter_2)
	@status=0; for name in $(FORMAL_FAULTS); do \
	  folder=$(FORMAL_DIR)/fault_$$name; \
	  rm -rf $$folder && mkdir -p $$folder/rtl $$folder/formal; \
	  cp rtl/cdc_fifo.sv $$folder/rtl/cdc_fifo.sv; cp rtl/cdc_fifo.sv $$folder/rtl/cdc_fifo_changed.sv; \
	  cp formal/*.sv formal/queue.sby formal/summary.py $$folder/formal/; \
	  patch -s $$folder/rtl/cdc_fifo.sv < tests/cases/formal_fault_$$name.patch || exit 1; \
	  sed -i 's/^proof: timeout .*/proof: timeout $(FORMAL_FAULT_SECONDS)/' $$folder/formal/queue.sby; \
	  (cd $$folder/formal && $(FORMAL_OWN_JOBS) sby -f -j $(FORMAL_FAULT_JOBS) queue.sby $(FORMAL_FAULT_TASKS) > sby.log 2>&1; \
	   $(PYTHON) summary.py $(FORMAL_FAULT_TASKS) > summary.txt); \
	  caught=$$(awk '$$6 == "FAIL" {print $$1}' $$folder/formal/summary.txt | tr '\n' ' '); \
	  echo "fault $$name: failed by $${caught:-no task}"; \
	  sed 's/^/  /' $$folder/formal/summary.txt; \
	  [ -n "$$caught" ] || status=1; \
	done; exit $$status

formal-handshake: $(FORMAL_SRC)
	$(call formal_copy,$(FORMAL_DIR)/handshake,)
	sed -i 's/^proof: timeout .*/proof: timeout $(FORMAL_HANDSHAKE_SECONDS)/' $(FORMAL_DIR)/handshake/formal/queue.sby
	cd $(FORMAL_DIR)/handshake/formal && \
	  (sby -f -j $(FORMAL_JOBS) queue.sby $(FORMAL_HANDSHAKE_TASKS) > sby.log 2>&1; \
	   $(PYTHON) summary.py --verdicts $(FORMAL_HANDSHAKE_TASKS))
