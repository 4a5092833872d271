# ===========================================================================
# model.mk : protocol model checks
# ===========================================================================

MODEL_DIR   := model
MODEL_BUILD := build/model
MODEL_LIMIT := 300
RUMUR       ?= rumur

# Each check is a model, constant overrides and the expected verdict. Seeded
# checks weaken one rule and pass only when the checker reports the
# named error.
MODEL_TRAFFIC := Variant=0
MODEL_RESETS  := Variant=0 Credits=2 MaxResets=3 MaxBadFills=0
MODEL_ERRORS  := Variant=0 Credits=2 MaxResets=0 MaxBadFills=3 MaxUpsets=1

# override list to sed expressions on the const lines
model_sed = $(foreach o,$(1),-e 's/^\( *$(word 1,$(subst =, ,$(o))) *:\).*/\1 $(word 2,$(subst =, ,$(o)));/')

# ---------------------------------------------------------------------------
# one check: $(1) name, $(2) model, $(3) overrides, $(4) threads,
# $(5) expected text, empty for a clean pass
# ---------------------------------------------------------------------------
define model_check
.PHONY: model-$(1)
model-$(1): model-tool
	@mkdir -p $(MODEL_BUILD)
	@sed $(call model_sed,$(3)) $(MODEL_DIR)/$(2).m > $(MODEL_BUILD)/$(1).m
	@$(RUMUR) --quiet --threads $(4) --deadlock-detection stuttering \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@rc=0; TMPDIR=/tmp timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || rc=$$$$?; \
	states=$$$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$$$rc -eq 124 ]; then \
	  echo "model $(1): FAIL, ran past $(MODEL_LIMIT) s"; exit 1; \
	elif [ -z '$(5)' ]; then \
	  if [ $$$$rc -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): pass, $$$$states"; \
	  else \
	    echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	elif [ $$$$rc -ne 0 ] && grep -q '$(5)' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): pass, seeded error found: $(5)"; \
	else \
	  echo "model $(1): FAIL, seeded error not found: $(5)"; exit 1; \
	fi
MODEL_CHECKS += model-$(1)
endef

# ---------------------------------------------------------------------------
# clean checks
# ---------------------------------------------------------------------------
$(eval $(call model_check,messages-traffic,messages,$(MODEL_TRAFFIC),4,))
$(eval $(call model_check,messages-resets,messages,$(MODEL_RESETS),4,))
$(eval $(call model_check,messages-errors,messages,$(MODEL_ERRORS),4,))
$(eval $(call model_check,pipeline,pipeline,Variant=0,4,))

# ---------------------------------------------------------------------------
# seeded checks
# ---------------------------------------------------------------------------
$(eval $(call model_check,messages-v1,messages,Variant=1,1,second Start for one Ready))
$(eval $(call model_check,messages-v2,messages,Variant=2,1,second Start for one Ready))
$(eval $(call model_check,messages-v3,messages,Variant=3,1,second Start for one Ready))
$(eval $(call model_check,messages-v4,messages,Variant=4,1,answer older than a preceding flush))
$(eval $(call model_check,messages-v5,messages,Variant=5,1,answer older than a preceding flush))
$(eval $(call model_check,messages-v6,messages,Variant=6,1,flush answered before an older request))
$(eval $(call model_check,messages-v7,messages,$(MODEL_ERRORS) Variant=7,1,one line in one way))
$(eval $(call model_check,messages-v8,messages,Variant=8,1,answer older than a preceding flush))
$(eval $(call model_check,messages-v9,messages,$(MODEL_ERRORS) Variant=9,1,one line in one way))
$(eval $(call model_check,messages-v10,messages,Variant=10 NumEntries=1,1,deadlock))
$(eval $(call model_check,pipeline-v1,pipeline,Variant=1,1,one line in one way))
$(eval $(call model_check,pipeline-v2,pipeline,Variant=2,1,one line in one way))
$(eval $(call model_check,pipeline-v3,pipeline,Variant=3,1,one line in one way))
$(eval $(call model_check,pipeline-v4,pipeline,Variant=4,1,flush answered before an older request))
$(eval $(call model_check,pipeline-v5,pipeline,Variant=5,1,younger request answered from a line read before the flush))
$(eval $(call model_check,pipeline-v6,pipeline,Variant=6,1,one line in one way))
$(eval $(call model_check,pipeline-v7,pipeline,Variant=7,1,one line in one way))
$(eval $(call model_check,pipeline-v8,pipeline,Variant=8 NumEntries=1,1,deadlock))
$(eval $(call model_check,pipeline-v9,pipeline,Variant=9,1,younger request answered from a line read before the flush))

.PHONY: model model-tool
model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found, install the rumur package"; exit 1; }

# checks run one after another, so no run takes more than 4 threads
model: model-tool
	@for check in $(MODEL_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || exit 1; done
