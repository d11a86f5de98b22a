# METAL-ONLY ECO
# A patch moves cell pins to other nets on a released layout, taking new cells only from free spares. The
# touched nets are routed again, and the final stage writes the hand-off files from the result.
ECO_START ?= $(FINAL_DEF)
ECO_PATCH ?=
ECO_DIR   ?= $(BUILD_DIR)/eco/$(basename $(notdir $(ECO_PATCH)))

# $(call metal_eco_run,DIR,PATCH,START) leaves the stage's exit status in the shell variable status and prints
# its own lines.
define metal_eco_run
	mkdir -p $(1); rm -f $(1)/4_route.* $(1)/4_route_*.rpt $(1)/5_final.* $(1)/touched_nets.txt; \
	( cd $(1) && $(FLOW_ENV) ECO_START=$(abspath $(3)) ECO_PATCH=$(abspath $(2)) $(PNR) -threads $(THREADS) \
	  -no_init -exit -log 4_metal_eco.log $(CURDIR)/flow/metal_eco.tcl > /dev/null 2>&1 ); status=$$?; \
	grep -h '^metal eco:' $(1)/4_metal_eco.log
endef

DEF_COMPARE = $(PYTHON) scripts/def_compare.py

.PHONY: metal-eco metal-eco-bad def-compare-bad
metal-eco:
	@test -n "$(ECO_PATCH)" || { echo "ECO_PATCH is not set"; exit 1; }
	$(call need_files,$(ECO_START) $(ECO_PATCH))
	@$(call metal_eco_run,$(ECO_DIR),$(ECO_PATCH),$(ECO_START)); exit $$status
	cd $(ECO_DIR) && $(FLOW_ENV) $(PNR) -threads $(THREADS) -no_init -exit -log 5_final.log $(CURDIR)/flow/final.tcl > /dev/null
	$(DEF_COMPARE) --before $(ECO_START) --after $(ECO_DIR)/5_final.def --touched $(ECO_DIR)/touched_nets.txt \
	  --list $(ECO_DIR)/changed_nets.txt

# Each case is a patch that the stage must refuse before it writes anything: exit status 1 with the case's
# own refusal. The cases with spares need a layout that has them.
ECO_BAD_DIR   ?= $(CHECK_DIR)/metal_eco_bad
ECO_BAD_CASES ?= not_spare absent_spare used_spare tie_load clock_sram clock_branch clock_gate clock_unowned

metal-eco-bad:
	$(call need_files,$(ECO_START))
	$(PYTHON) tests/cases/metal_eco_bad/generate.py --def $(ECO_START) --out $(ECO_BAD_DIR) --cases $(ECO_BAD_CASES)
	@failed=""; \
	for case in $(ECO_BAD_CASES); do \
	  start=$(ECO_BAD_DIR)/$$case.def; test -f $$start || start=$(ECO_START); \
	  $(call metal_eco_run,$(ECO_BAD_DIR)/$$case,$(ECO_BAD_DIR)/$$case.patch,$$start); \
	  if [ $$status -eq 1 ] && grep -qF -f $(ECO_BAD_DIR)/$$case.expect $(ECO_BAD_DIR)/$$case/4_metal_eco.log \
	    && ! ls $(ECO_BAD_DIR)/$$case/4_route.* > /dev/null 2>&1; then \
	    echo "$$case: refused as it must be"; \
	  else \
	    echo "$$case: not refused (exit $$status)"; failed="$$failed $$case"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# The comparison must fail on a DEF with one cell moved by a site.
def-compare-bad:
	$(call need_files,$(ECO_DIR)/5_final.def $(ECO_START))
	@mkdir -p $(ECO_BAD_DIR)
	$(PYTHON) tests/cases/def_moved/generate.py --def $(ECO_DIR)/5_final.def --out $(ECO_BAD_DIR)/moved.def
	$(DEF_COMPARE) --before $(ECO_START) --after $(ECO_BAD_DIR)/moved.def --touched $(ECO_DIR)/touched_nets.txt \
	  > $(ECO_BAD_DIR)/moved.log; status=$$?; grep -E 'FAULT|DEF COMPARE' $(ECO_BAD_DIR)/moved.log; \
	  [ $$status -eq 1 ] && echo "refused as it must be"

# TRIAL ECO
# Metal revision 0 to 1, with one management register and the gate before it rebuilt from nearby spares.
TRIAL_PATCH ?= $(BUILD_DIR)/eco/trial.patch

.PHONY: trial-patch
trial-patch:
	$(call need_files,$(FINAL_DEF))
	@mkdir -p $(dir $(TRIAL_PATCH))
	$(FLOW_ENV) TRIAL_DEF=$(abspath $(FINAL_DEF)) TRIAL_PATCH=$(abspath $(TRIAL_PATCH)) TRIAL_ID_BIT=8 \
	  $(PNR) -threads $(THREADS) -no_init -exit scripts/trial_patch.tcl > $(TRIAL_PATCH).log 2>&1 \
	  || { tail -5 $(TRIAL_PATCH).log; exit 1; }
	@grep '^trial patch:' $(TRIAL_PATCH).log
