# RELEASE REPORTS
REPORTS_DIR         ?= $(BUILD_DIR)/reports
RELEASE_REPORTS_DIR ?= $(RELEASE_DIR)/reports
REPORT_TIMER        ?= $(PNR)
REPORT_RUNS         := $(foreach mode,func shift capture,$(foreach corner,SS FF TT,$(mode)_$(corner)))
REPORT_TSV          := $(foreach run,$(REPORT_RUNS),$(REPORTS_DIR)/timing/$(run).tsv)
# Each configuration of the block has its own excerpt, signoff_NAME.txt, from its report in build/signoff/NAME.
SIGNOFF_NAMES       ?= $(basename $(notdir $(SIGNOFF_CONFIGS)))
SIGNOFF_REPORT      ?= build/signoff/$(firstword $(SIGNOFF_NAMES))/report.json
# With yes, the sign-off excerpts may come from another layout than the final DEF, and say so.
SIGNOFF_ANY_LAYOUT  ?= no

REPORT_RELEASE = $(PYTHON) scripts/report_release.py

.PHONY: release-reports release-timing release-clock release-signoff release-reports-bad

release-reports: release-timing release-clock release-signoff

# LAYOUT
# The timing sessions follow the content of the final layout, and never start a layout stage.
$(REPORTS_DIR)/layout.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) > $@.new \
	  || { rm -f $@.new; echo "reports: the final layout is incomplete"; exit 1; }
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# TIMING
# One session of the timer for each mode and corner. The session writes its own records, and its log
# keeps the timer's messages.
$(REPORTS_DIR)/timing/%.tsv: $(REPORTS_DIR)/layout.sha256 scripts/report_timing.tcl scripts/mode_session.tcl scripts/corner_libraries.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_SETUP_PATHS=10 REPORT_HOLD_PATHS=5 \
	REPORT_NETLIST=$(FINAL_NETLIST) REPORT_SPEF=$(FINAL_SPEF) REPORT_OUT=$@.new FLOW_HOME=$(FLOW_HOME) $(NAMES_ENV) \
	  $(REPORT_TIMER) -no_init -exit -threads 1 scripts/report_timing.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -20 $(@:.tsv=.log); rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep '^summary' $@ | sed 's/^/$* /'

release-timing: $(REPORT_TSV)
	@mkdir -p $(RELEASE_REPORTS_DIR)
	$(REPORT_RELEASE) timing --dir $(REPORTS_DIR)/timing --layout $(FINAL_DEF) --out $(RELEASE_REPORTS_DIR)

# CLOCK TREE
# The clock check runs again on the final layout, so that no earlier log is read. A failed check still
# leaves its logs, and its verdicts go into the report.
release-clock:
	@mkdir -p $(RELEASE_REPORTS_DIR)
	rm -f $(CLOCK_LOGS)
	-@$(MAKE) --no-print-directory clock-check
	$(REPORT_RELEASE) clock $(CLOCK_LOGS) --layout $(FINAL_DEF) --out $(RELEASE_REPORTS_DIR)

# SIGN-OFF
release-signoff:
	@mkdir -p $(RELEASE_REPORTS_DIR)
	for name in $(SIGNOFF_NAMES); do \
	  $(REPORT_RELEASE) signoff --report build/signoff/$$name/report.json --name $$name --layout $(FINAL_DEF) \
	    --out $(RELEASE_REPORTS_DIR) $(if $(filter yes,$(SIGNOFF_ANY_LAYOUT)),--any-layout) || exit 1; \
	done

# BAD INPUTS
# Each extraction must refuse a damaged copy of its input: a timing record cut short, a clock log without
# its verdict, a sign-off report whose IR figure reads differently, and no sign-off report at all.
REPORTS_BAD_DIR := $(REPORTS_DIR)/bad

# $(call report_refuses,COMMAND)
define report_refuses
	$(1); test $$? -eq 1 && echo "refused as it must be"
endef

release-reports-bad: $(REPORT_TSV)
	@rm -rf $(REPORTS_BAD_DIR) && mkdir -p $(REPORTS_BAD_DIR)/timing
	cp $(REPORT_TSV) $(REPORTS_BAD_DIR)/timing/
	sed -i '3s/\t[^\t]*$$//' $(REPORTS_BAD_DIR)/timing/func_SS.tsv
	$(call report_refuses,$(REPORT_RELEASE) timing --dir $(REPORTS_BAD_DIR)/timing --layout $(FINAL_DEF) --out $(REPORTS_BAD_DIR))
	$(call need_files,$(firstword $(CLOCK_LOGS)))
	grep -v 'CLOCK CHECK' $(firstword $(CLOCK_LOGS)) > $(REPORTS_BAD_DIR)/clock.log
	$(call report_refuses,$(REPORT_RELEASE) clock $(REPORTS_BAD_DIR)/clock.log --layout $(FINAL_DEF) --out $(REPORTS_BAD_DIR))
	$(call need_files,$(SIGNOFF_REPORT))
	mkdir -p $(REPORTS_BAD_DIR)/signoff
	sed 's/% (at most 3), /% of at most 3, /' $(SIGNOFF_REPORT) > $(REPORTS_BAD_DIR)/signoff/report.json
	$(call report_refuses,$(REPORT_RELEASE) signoff --report $(REPORTS_BAD_DIR)/signoff/report.json --any-layout \
	  --layout $(FINAL_DEF) --out $(REPORTS_BAD_DIR))
	$(call report_refuses,$(REPORT_RELEASE) signoff --report $(REPORTS_BAD_DIR)/none/report.json \
	  --layout $(FINAL_DEF) --out $(REPORTS_BAD_DIR))
