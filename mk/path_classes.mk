# SETUP PATH CLASSES
# Every dsp_clk endpoint's worst setup path at SS on a placed or post-tree database, under the placement estimate
# and the flow SDC at DSP_GRADE, classed by its start and end registers. A database without a tree is timed with
# ideal clocks, one with a tree with propagated clocks. The endpoint table of each run goes beside the summary, so
# that two runs can be joined endpoint by endpoint with path-classes-change.
PATH_CLASSES_ODB    ?= $(FLOW_DIR)/2_place.odb
PATH_CLASSES_CORNER ?= slow
PATH_CLASSES_LIMIT  ?= 60
PATH_CLASSES_DIR    ?= $(CHECK_DIR)/path_classes
PATH_CLASSES_NAME   ?= $(basename $(notdir $(PATH_CLASSES_ODB)))_$(DSP_GRADE)
PATH_CLASSES_STEM    = $(PATH_CLASSES_DIR)/$(PATH_CLASSES_NAME)

# $(call path_classes_run,ODB,CORNER,SDC,STEM) leaves the exit status in the shell variable status.
define path_classes_run
	mkdir -p $(dir $(4)); rm -f $(4).raw $(4).tsv $(4).txt; \
	  $(FLOW_ENV) FLOW_SDC=$(abspath $(3)) PATH_CLASSES_ODB=$(abspath $(1)) PATH_CLASSES_CORNER=$(2) \
	  PATH_CLASSES_OUT=$(abspath $(4)).raw $(PNR) -threads $(THREADS) -no_init -exit scripts/path_classes.tcl \
	  > $(4).log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    $(PYTHON) scripts/path_classes.py summary $(4).raw --table $(4).tsv --limit $(PATH_CLASSES_LIMIT) > $(4).txt; \
	    status=$$?; cat $(4).txt; \
	  else \
	    grep '^path classes:' $(4).log || tail -5 $(4).log; \
	  fi
endef

.PHONY: path-classes path-classes-bad path-classes-change

path-classes:
	@$(call path_classes_run,$(PATH_CLASSES_ODB),$(PATH_CLASSES_CORNER),$(FLOW_SDC),$(PATH_CLASSES_STEM)); exit $$status

# Each case must be refused with exit status 1 and its own reason in the log: a database that is not there,
# constraints without dsp_clk, and a corner that the flow does not define. A session that crashes, or is refused
# for another reason, fails the target. Last, the good run's paths with the NCO phase registers renamed must be
# refused, since a class that no register matches means its rule no longer fits the RTL.
PATH_CLASSES_BAD_DIR = $(PATH_CLASSES_DIR)/bad

# $(call path_classes_refused,NAME,ODB,CORNER,SDC,REASON)
define path_classes_refused
	@echo "case $(1)"
	@$(call path_classes_run,$(2),$(3),$(4),$(PATH_CLASSES_BAD_DIR)/$(1)); echo "exit $$status"; \
	  [ $$status -eq 1 ] && grep -q '^path classes: .*$(5)' $(PATH_CLASSES_BAD_DIR)/$(1).log \
	  || { echo "case $(1) was not refused for its reason"; exit 1; }
endef

path-classes-bad:
	$(call need_files,$(PATH_CLASSES_ODB) $(FLOW_SDC))
	$(call path_classes_refused,missing,$(PATH_CLASSES_BAD_DIR)/none.odb,slow,$(FLOW_SDC),cannot read)
	$(call path_classes_refused,no_clock,$(PATH_CLASSES_ODB),slow,tests/cases/path_classes_bad/no_clock.sdc,define no dsp_clk)
	$(call path_classes_refused,typical,$(PATH_CLASSES_ODB),typical,$(FLOW_SDC),at corner typical)
	@echo "case renamed"
	@$(call path_classes_run,$(PATH_CLASSES_ODB),slow,$(FLOW_SDC),$(PATH_CLASSES_BAD_DIR)/good) > /dev/null; \
	  [ $$status -eq 0 ] || { echo "the good run failed"; exit 1; }
	sed 's/u_nco\.phase\[/u_nco.angle[/' $(PATH_CLASSES_BAD_DIR)/good.raw > $(PATH_CLASSES_BAD_DIR)/renamed.raw
	@$(PYTHON) scripts/path_classes.py summary $(PATH_CLASSES_BAD_DIR)/renamed.raw --table $(PATH_CLASSES_BAD_DIR)/renamed.tsv; \
	  status=$$?; echo "exit $$status"; [ $$status -eq 1 ] || { echo "case renamed was not refused"; exit 1; }
	@echo "refused as they must be"

# The loss from placed to post-tree slack of every endpoint below the limit when placed, by class.
PATH_CLASSES_PLACED ?= $(PATH_CLASSES_DIR)/2_place_$(DSP_GRADE).tsv
PATH_CLASSES_TREE   ?= $(PATH_CLASSES_DIR)/3_cts_$(DSP_GRADE).tsv

path-classes-change:
	$(PYTHON) scripts/path_classes.py change $(PATH_CLASSES_PLACED) $(PATH_CLASSES_TREE) --limit $(PATH_CLASSES_LIMIT) \
	  --out $(PATH_CLASSES_DIR)/change_$(DSP_GRADE).tsv > $(PATH_CLASSES_DIR)/change_$(DSP_GRADE).txt; \
	  status=$$?; cat $(PATH_CLASSES_DIR)/change_$(DSP_GRADE).txt; exit $$status
