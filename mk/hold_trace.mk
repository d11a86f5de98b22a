# HOLD REPAIR TRACE
# One router session for each mode at FF writes the facts of every hold chain's final loads into MODE.tsv, and
# hold_trace.py joins them with the netlist's hold buffers. The stage logs and DEF files are read from the
# netlist's folder.
HOLD_TRACE_NETLIST ?= $(FINAL_NETLIST)
HOLD_TRACE_SPEF    ?= $(FINAL_SPEF)
HOLD_TRACE_DIR     ?= $(CHECK_DIR)/hold_trace
HOLD_TRACE_STAGES  ?= $(dir $(HOLD_TRACE_NETLIST))
HOLD_TRACE_THREADS ?= 4
HOLD_TRACE_MODES   := func shift capture merged
HOLD_TRACE_FILES    = $(foreach mode,$(HOLD_TRACE_MODES),$(HOLD_TRACE_DIR)/$(mode).tsv)
HOLD_TRACE_BAD_DIR  = $(HOLD_TRACE_DIR)/bad

.PHONY: hold-trace hold-trace-bad

$(HOLD_TRACE_DIR)/inputs.sha256: FORCE
	$(call need_files,$(HOLD_TRACE_NETLIST) $(HOLD_TRACE_SPEF))
	$(call content_stamp,$(HOLD_TRACE_NETLIST) $(HOLD_TRACE_SPEF) scripts/hold_trace.tcl scripts/corner_libraries.tcl $(SDC_FILES),$(HOLD_TRACE_MODES))

$(HOLD_TRACE_DIR)/%.tsv: $(HOLD_TRACE_DIR)/inputs.sha256
	@rm -f $@
	HOLD_TRACE_MODE=$* HOLD_TRACE_NETLIST=$(HOLD_TRACE_NETLIST) HOLD_TRACE_SPEF=$(HOLD_TRACE_SPEF) HOLD_TRACE_OUT=$@.new \
	  FLOW_HOME=$(FLOW_HOME) $(NAMES_ENV) $(PNR) -no_init -exit -threads $(HOLD_TRACE_THREADS) scripts/hold_trace.tcl \
	  > $(HOLD_TRACE_DIR)/$*.log 2>&1; echo "exit $$?" >> $(HOLD_TRACE_DIR)/$*.log
	@grep -q '^HOLD TRACE DONE' $(HOLD_TRACE_DIR)/$*.log && grep -q '^exit 0' $(HOLD_TRACE_DIR)/$*.log \
	  || { tail -20 $(HOLD_TRACE_DIR)/$*.log; exit 1; }
	@grep -h '^HOLD TRACE DONE' $(HOLD_TRACE_DIR)/$*.log
	@mv $@.new $@

hold-trace: $(HOLD_TRACE_FILES)
	$(PYTHON) scripts/hold_trace.py --netlist $(HOLD_TRACE_NETLIST) --trace-dir $(HOLD_TRACE_DIR) \
	  --stages $(HOLD_TRACE_STAGES) > $(HOLD_TRACE_DIR)/hold_trace.txt.new
	@mv $(HOLD_TRACE_DIR)/hold_trace.txt.new $(HOLD_TRACE_DIR)/hold_trace.txt
	@cat $(HOLD_TRACE_DIR)/hold_trace.txt

# The good run's mode files with one line of shift.tsv cut short must be refused with exit status 1.
hold-trace-bad: $(HOLD_TRACE_FILES)
	@rm -rf $(HOLD_TRACE_BAD_DIR)
	$(PYTHON) tests/cases/hold_trace_bad/generate.py --trace-dir $(HOLD_TRACE_DIR) --mode shift --out $(HOLD_TRACE_BAD_DIR)
	$(PYTHON) scripts/hold_trace.py --netlist $(HOLD_TRACE_NETLIST) --trace-dir $(HOLD_TRACE_BAD_DIR) \
	  > $(HOLD_TRACE_BAD_DIR)/hold_trace.txt 2> $(HOLD_TRACE_BAD_DIR)/error.txt; status=$$?; \
	  cat $(HOLD_TRACE_BAD_DIR)/error.txt; echo "exit $$status"; \
	  [ $$status -eq 1 ] && grep -q 'shift.tsv line [0-9]*: cannot parse' $(HOLD_TRACE_BAD_DIR)/error.txt \
	  && echo "refused as it must be"
