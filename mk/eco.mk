# FUNCTIONAL ECO
# Release 1.4's RTL, model and bench stay as they are, so that make rebuilds its layout byte for byte. The
# ECO's copies of them, with the diffs in eco/ applied, stand in ECO_SRC, and the revision-1 netlist is
# synthesized from that copy. The metal patch of the block is applied to the released final DEF.
ECO_NAME        := request_error
ECO_SRC         := $(BUILD_DIR)/eco/src
ECO_DIFFS       := eco/rtl.diff eco/model.diff eco/bench.diff
ECO_ORIGINALS   := $(sort $(wildcard rtl/*.sv rtl/dfe4/*.sv)) tb/lateen_dfe_tb.sv model/lateen_model.py
ECO_DESIGN_JSON := designs/$(BLOCK)_eco.json
ECO_METAL_PATCH := eco/$(BLOCK).patch
ECO_BUILD_DIR   := $(BUILD_DIR)/eco/$(ECO_NAME)
ECO_VIEWS_DIR   := $(ECO_BUILD_DIR)/views
ECO_CONFIG      := signoff/$(BLOCK)_eco.toml

# The checks, views and simulator runs of the ECO are those of the block, read from the ECO's folder at
# revision 1.
# The ECO's final files are marked old (-o), so that no rule of the base flow ever builds them again there.
ECO_FINAL_FILES = $(addprefix $(ECO_BUILD_DIR)/,5_final.def 5_final.odb 5_final.v 5_final.gds 5_final.spef \
  scan_chains_final.txt)
ECO_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN_JSON) METAL_REV=1 FLOW_DIR=$(ECO_BUILD_DIR) \
  CHECK_DIR=$(ECO_BUILD_DIR)/checks VIEWS_DIR=$(ECO_VIEWS_DIR) RELEASE_VIEWS_DIR=$(RELEASE_DIR)/eco/views \
  $(addprefix -o ,$(ECO_FINAL_FILES))

.PHONY: eco-src eco-synth eco-layout eco-views eco-checks eco-signoff eco-release-views

# PATCHED COPIES
$(ECO_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO_ORIGINALS) $(ECO_DIFFS),eco sources)

# A diff that no longer applies exactly, without fuzz, stops the build.
$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $@
	for file in $(ECO_ORIGINALS); do mkdir -p $(ECO_SRC)/$$(dirname $$file) && cp $$file $(ECO_SRC)/$$file || exit 1; done
	for diff in $(ECO_DIFFS); do patch -p1 -F0 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$diff || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/applied

# The design description names the copy, so its file list is read only once the copy exists.
eco-synth: eco-src
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN_JSON) METAL_REV=1

# BROKEN FIX
# The ECO's bench test on two copies of the patched management unit, each broken by a diff under
# tests/cases/eco_fix_broken: BAD_ADDRESS left out of the set, and a set by every status but OK. Each run
# must end in the test's own fail line. The simulator exits 0 after a bench fail line, so the log decides.
# A copy in which the clear wins over a set passes the test, because a clear and a new error never meet
# in one cycle at the ports.
ECO_BENCH_BAD_CASES := no_bad_address any_status
ECO_BENCH_BAD_DIR   := $(ECO_BUILD_DIR)/checks/bench_bad
ECO_BENCH_BAD_RTL    = $(filter-out %/lateen_mgmt.sv,$(RTL_FILES))
ECO_BENCH_TOP  = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')

.PHONY: eco-bench-bad eco-bench-bad-run

eco-bench-bad: eco-src
	@$(MAKE) --no-print-directory eco-bench-bad-run DESIGN_JSON=$(ECO_DESIGN_JSON) METAL_REV=1

$(ECO_BENCH_BAD_DIR)/%/lateen_mgmt.sv: $(ECO_SRC)/applied tests/cases/eco_fix_broken/%.patch
	@mkdir -p $(@D)
	patch -s -o - $(ECO_SRC)/rtl/lateen_mgmt.sv tests/cases/eco_fix_broken/$*.patch > $@ || { rm -f $@; exit 1; }

eco-bench-bad-run: $(foreach case,$(ECO_BENCH_BAD_CASES),$(ECO_BENCH_BAD_DIR)/$(case)/lateen_mgmt.sv)
	@for case in $(ECO_BENCH_BAD_CASES); do \
	  log=$(ECO_BENCH_BAD_DIR)/$$case/sim.log; \
	  $(call sim_run,$(ECO_BENCH_TOP),$(ECO_BENCH_BAD_RTL) $(ECO_BENCH_BAD_DIR)/$$case/lateen_mgmt.sv $(MACRO_MODELS) $(BENCH_FILES),1,+test=$(ECO_NAME)) \
	    > $$log 2>&1; \
	  grep '^BENCH FAIL at' $$log | head -3; grep -E '^BENCH (PASS|FAIL [0-9])' $$log; \
	  ! grep -q '^BENCH PASS' $$log && grep -q '^BENCH FAIL at .*REQUEST_ERROR should be' $$log \
	    && echo "$$case: refused as it must be" || exit 1; \
	done

# METAL-ONLY ECO
# The stage runs on release 1.4's final DEF, rebuilt by the base flow and checked against the release digest
# by make metal-eco. It redoes only when the start, the patch or the stage's scripts change.
ECO_STAGE_INPUTS = $(FINAL_DEF) $(SCAN_CHAINS) $(ECO_METAL_PATCH) flow/metal_eco.tcl flow/metal_eco.mk flow/final.tcl \
  $(FLOW_SCRIPTS) scripts/def_compare.py

$(ECO_BUILD_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO_STAGE_INPUTS),eco $(ECO_NAME) THREADS=$(THREADS))

$(ECO_BUILD_DIR)/eco.done: $(ECO_BUILD_DIR)/inputs.sha256
	$(call need_files,$(ECO_METAL_PATCH))
	@$(MAKE) --no-print-directory metal-eco ECO_PATCH=$(ECO_METAL_PATCH) ECO_DIR=$(ECO_BUILD_DIR) METAL_REV=1
	@touch $@

eco-layout: final eco-synth
	@$(MAKE) --no-print-directory $(ECO_BUILD_DIR)/eco.done

# OWN EQUIVALENCE
# The ECO's final netlist against the revision-1 synthesized one, both cut at their registers, with the spare
# flops named by the patch's stands_for and builds lines. The bad inputs are the ECO's netlist with two
# inputs of a used spare AOI21 swapped, which must be proved different, and the released layout, which lacks
# the fix's registers.
ECO_CEC = $(PYTHON) scripts/eco_cec.py --top $(BLOCK_TOP) --platform $(PLATFORM_DIR) --new $(REV1_SYNTH_NETLIST)
REV1_SYNTH_NETLIST := $(BUILD_DIR)/rev1/synth/$(BLOCK_TOP).v

.PHONY: eco-cec eco-cec-bad
eco-cec:
	$(call need_files,$(REV1_SYNTH_NETLIST) $(ECO_BUILD_DIR)/5_final.v $(ECO_METAL_PATCH))
	$(ECO_CEC) --layout $(ECO_BUILD_DIR)/5_final.v --patch $(ECO_METAL_PATCH) --out $(ECO_BUILD_DIR)/checks/cec

eco-cec-bad:
	$(call need_files,$(REV1_SYNTH_NETLIST) $(FINAL_NETLIST) $(ECO_BUILD_DIR)/5_final.v)
	@mkdir -p $(ECO_BUILD_DIR)/checks/cec_swapped
	$(PYTHON) tests/cases/eco_cec_swapped/generate.py --netlist $(ECO_BUILD_DIR)/5_final.v \
	  --out $(ECO_BUILD_DIR)/checks/cec_swapped/5_final.v
	$(ECO_CEC) --layout $(ECO_BUILD_DIR)/checks/cec_swapped/5_final.v --patch $(ECO_METAL_PATCH) \
	  --out $(ECO_BUILD_DIR)/checks/cec_swapped > $(ECO_BUILD_DIR)/checks/cec_swapped.log 2>&1; \
	  status=$$?; tail -2 $(ECO_BUILD_DIR)/checks/cec_swapped.log; \
	  [ $$status -eq 1 ] && grep -q 'NOT EQUIVALENT' $(ECO_BUILD_DIR)/checks/cec_swapped.log && echo "refused as it must be"
	$(ECO_CEC) --layout $(FINAL_NETLIST) --out $(ECO_BUILD_DIR)/checks/cec_bad > $(ECO_BUILD_DIR)/checks/cec_bad.log 2>&1; \
	  status=$$?; tail -2 $(ECO_BUILD_DIR)/checks/cec_bad.log; \
	  [ $$status -eq 2 ] && grep -q 'have no counterpart' $(ECO_BUILD_DIR)/checks/cec_bad.log && echo "refused as it must be"

# VIEWS AND CHECKS OF THE ECO
# The block's own targets, read from the ECO's folder at revision 1.
ECO_OWN_CHECKS := metal-eco-check eco-cec clock-check scan-sim spare-check rev-check-final eco-link-hold

eco-views:
	$(call need_files,$(ECO_BUILD_DIR)/eco.done)
	@$(ECO_MAKE) views

eco-release-views:
	@$(ECO_MAKE) release-views

eco-checks:
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(ECO_MAKE) ECO_DIR=$(ECO_BUILD_DIR) SCAN_DIR=$(ECO_BUILD_DIR)/checks/scan $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || echo "failed:$$failed"; \
	[ -z "$$failed" ]

# SIGN-OFF OF THE ECO
eco-signoff:
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_ARGS)

# HOLD ON THE INSERTED LINKS
# At FF in shift: into each inserted spare flop's SI, and into the SI that its QN now drives.
ECO_INSERTED   = $(shell awk '$$1 == "chain_insert" {print $$2}' $(ECO_METAL_PATCH))
ECO_INSERTED_Q = $(shell awk 'NR == FNR {if ($$1 == "chain_insert") spare[$$2] = 1; next} \
  $$1 == "connect" && $$3 == "QN" && spare[$$2] {print $$4}' $(ECO_METAL_PATCH) $(ECO_METAL_PATCH))

.PHONY: eco-link-hold
eco-link-hold:
	@test -n '$(ECO_INSERTED)' || { echo "the patch inserts no flop"; exit 1; }
	@$(MAKE) --no-print-directory hold-endpoint HOLD_MODE=shift HOLD_ENDPOINTS='$(addsuffix /SI,$(ECO_INSERTED))' \
	  HOLD_ENDPOINT_NETS='$(ECO_INSERTED_Q)'

# SUMMARY
# The patch's edits, the spares taken and the rerouted nets, also kept among the release reports.
ECO_SUMMARY := $(RELEASE_DIR)/eco/reports/summary.txt

.PHONY: eco-summary
eco-summary:
	$(call need_files,$(ECO_BUILD_DIR)/5_final.def $(ECO_BUILD_DIR)/changed_nets.txt)
	@mkdir -p $(dir $(ECO_SUMMARY))
	{ echo "# Written by make eco-summary from the ECO layout, final DEF $$(sha256sum < $(ECO_BUILD_DIR)/5_final.def | cut -c 1-12)."; \
	  $(PYTHON) scripts/eco_summary.py --patch $(ECO_METAL_PATCH) --def $(ECO_BUILD_DIR)/5_final.def \
	  --changed $(ECO_BUILD_DIR)/changed_nets.txt; } > $(ECO_SUMMARY).new && mv $(ECO_SUMMARY).new $(ECO_SUMMARY)
	@cat $(ECO_SUMMARY)
