# METAL-ONLY ECO
# A patch moves cell pins to other nets on a released layout, taking new cells only from free spares. The
# touched nets are routed again, and the final stage writes the hand-off files from the result.
# The start is the released layout, whatever METAL_REV says, and its digest must be the release's. A start
# that is no release needs a digest file of its own in ECO_DIGEST.
ECO_START  ?= $(BUILD_DIR)/flow/5_final.def
ECO_CHAINS ?= $(dir $(ECO_START))scan_chains_final.txt
ECO_DIGEST ?= $(RELEASE_DIR)/views/$(BLOCK_TOP).sha256
ECO_PATCH  ?=
ECO_DIR    ?= $(BUILD_DIR)/eco/$(basename $(notdir $(ECO_PATCH)))

# $(call metal_eco_run,DIR,PATCH,START) leaves the stage's exit status in the shell variable status and prints
# its own lines.
define metal_eco_run
	mkdir -p $(1); rm -f $(1)/4_route.* $(1)/4_route_*.rpt $(1)/5_final.* $(1)/touched_nets.txt $(1)/scan_chains_final.txt; \
	( cd $(1) && $(FLOW_ENV) ECO_START=$(abspath $(3)) ECO_PATCH=$(abspath $(2)) ECO_CHAINS=$(abspath $(ECO_CHAINS)) \
	  $(PNR) -threads $(THREADS) \
	  -no_init -exit -log 4_metal_eco.log $(CURDIR)/flow/metal_eco.tcl > /dev/null 2>&1 ); status=$$?; \
	grep -h '^metal eco:' $(1)/4_metal_eco.log
endef

DEF_COMPARE = $(PYTHON) scripts/def_compare.py

# $(call eco_start_check,START,DIGEST_FILE) refuses a start whose SHA-256 is not the final DEF's in the digest file.
define eco_start_check
	expected=$$(awk '$$2 ~ /5_final\.def$$/ {print $$1}' $(2)); \
	actual=$$(sha256sum < $(1) | cut -d ' ' -f 1); \
	if [ -z "$$expected" ]; then \
	  echo "metal eco: refused: $(2) holds no digest of a final DEF"; exit 1; \
	elif [ "$$expected" != "$$actual" ]; then \
	  echo "metal eco: refused: $(1) is $$(echo $$actual | cut -c 1-12), not the final DEF $$(echo $$expected | cut -c 1-12) of $(2)"; \
	  exit 1; \
	fi; \
	echo "metal eco: $(1) is the final DEF of $(2) ($$(echo $$actual | cut -c 1-12))"
endef

.PHONY: metal-eco metal-eco-check metal-eco-check-bad metal-eco-bad def-compare-bad
metal-eco:
	@test -n "$(ECO_PATCH)" || { echo "ECO_PATCH is not set"; exit 1; }
	$(call need_files,$(ECO_START) $(ECO_PATCH) $(ECO_DIGEST) $(ECO_CHAINS))
	@$(call eco_start_check,$(ECO_START),$(ECO_DIGEST))
	@$(call metal_eco_run,$(ECO_DIR),$(ECO_PATCH),$(ECO_START)); exit $$status
	cd $(ECO_DIR) && $(FLOW_ENV) $(PNR) -threads $(THREADS) -no_init -exit -log 5_final.log $(CURDIR)/flow/final.tcl > /dev/null
	$(DEF_COMPARE) --before $(ECO_START) --after $(ECO_DIR)/5_final.def --touched $(ECO_DIR)/touched_nets.txt \
	  --list $(ECO_DIR)/changed_nets.txt
	@$(MAKE) --no-print-directory metal-eco-check

# The block's own checks on the ECO's layout and netlist: spares, metal revision (METAL_REV when given) and the
# chain view from the ECO's own chain list. Each runs even when one before it fails.
ECO_CHECK_CHAINS ?= $(ECO_DIR)/scan_chains_final.txt

metal-eco-check:
	$(call need_files,$(ECO_DIR)/5_final.def $(ECO_DIR)/5_final.v $(ECO_CHECK_CHAINS))
	@failed=""; \
	$(SPARE_CHECK) --def $(ECO_DIR)/5_final.def --netlist $(ECO_DIR)/5_final.v > $(ECO_DIR)/spare_check.log \
	  || failed="$$failed spare-check"; \
	grep -E '^spares in|^  (used|BAD|MIX)|groups against|SPARE CHECK' $(ECO_DIR)/spare_check.log; \
	$(MAKE) --no-print-directory rev-check-final FINAL_NETLIST=$(ECO_DIR)/5_final.v || failed="$$failed rev-check-final"; \
	$(PYTHON) scripts/report_scan_chains.py --top $(BLOCK_TOP) --chains $(ECO_CHECK_CHAINS) \
	  --netlist $(ECO_DIR)/5_final.v --platform $(PLATFORM_DIR) --out $(ECO_DIR)/$(BLOCK_TOP)_scan_chains.txt \
	  || failed="$$failed scan-chains"; \
	[ -z "$$failed" ] && echo "ECO CHECKS PASS" || { echo "ECO CHECKS FAIL:$$failed"; exit 1; }

# The checks must fail on a built ECO read against the start's chain list, which still holds the replaced
# register, and against revision 0.
metal-eco-check-bad:
	$(MAKE) --no-print-directory metal-eco-check ECO_CHECK_CHAINS=$(ECO_CHAINS) METAL_REV=0 > $(ECO_DIR)/check_bad.log 2>&1; \
	  status=$$?; grep -E '^(scan chains|metal revision|ECO CHECKS)|CHECK (PASS|FAIL)' $(ECO_DIR)/check_bad.log; \
	  [ $$status -ne 0 ] && grep -q 'ECO CHECKS FAIL: rev-check-final scan-chains' $(ECO_DIR)/check_bad.log \
	  && echo "refused as it must be"

# Each case is a patch that the stage must refuse before it writes anything: exit status 1 with the case's
# own refusal. The cases with spares need a layout that has them.
ECO_BAD_DIR   ?= $(CHECK_DIR)/metal_eco_bad
ECO_BAD_CASES ?= not_spare absent_spare used_spare tie_load clock_sram clock_branch clock_gate clock_unowned \
  clock_tied clock_buffer clock_moved input_open output_open taken_free chain_cut chain_slot chain_unlisted \
  chain_leaf clock_as_leaf

# A start that is not the released layout (the used_spare case's) is refused by make metal-eco itself,
# before the stage runs.
metal-eco-bad:
	$(call need_files,$(ECO_START) $(ECO_DIGEST) $(ECO_CHAINS))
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
	rm -rf $(ECO_BAD_DIR)/digest; \
	$(MAKE) --no-print-directory metal-eco ECO_START=$(ECO_BAD_DIR)/used_spare.def ECO_CHAINS=$(ECO_CHAINS) \
	  ECO_PATCH=$(ECO_BAD_DIR)/not_spare.patch ECO_DIR=$(ECO_BAD_DIR)/digest > $(ECO_BAD_DIR)/digest.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'metal eco: refused: .* not the final DEF' $(ECO_BAD_DIR)/digest.log \
	  && ! ls $(ECO_BAD_DIR)/digest/4_metal_eco.log > /dev/null 2>&1; then \
	  grep 'refused' $(ECO_BAD_DIR)/digest.log; echo "digest: refused as it must be"; \
	else \
	  echo "digest: not refused (exit $$status)"; failed="$$failed digest"; \
	fi; \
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
	$(call need_files,$(ECO_START))
	@mkdir -p $(dir $(TRIAL_PATCH))
	$(FLOW_ENV) TRIAL_DEF=$(abspath $(ECO_START)) TRIAL_PATCH=$(abspath $(TRIAL_PATCH)) TRIAL_ID_BIT=8 \
	  $(PNR) -threads $(THREADS) -no_init -exit scripts/trial_patch.tcl > $(TRIAL_PATCH).log 2>&1 \
	  || { tail -5 $(TRIAL_PATCH).log; exit 1; }
	@grep '^trial patch:' $(TRIAL_PATCH).log
