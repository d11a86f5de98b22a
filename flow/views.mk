# HAND-OFF VIEWS
VIEWS_DIR     ?= $(BUILD_DIR)/views
VIEWS_CORNERS := slow fast typical
VIEWS_MODES   := func shift capture

# A block with VIEW_GRADES has one SDC view of each mode for each grade (lateen_dfe_1229_func.sdc), read with
# that grade's file. Without, each mode has one view at the grade that DSP_GRADE gives (lateen_dfe4_func.sdc).
VIEWS_SDC_NAMES := $(if $(VIEW_GRADES),$(foreach grade,$(VIEW_GRADES),$(addprefix $(grade)_,$(VIEWS_MODES))),$(VIEWS_MODES))
VIEWS_SDC     := $(foreach name,$(VIEWS_SDC_NAMES),$(VIEWS_DIR)/$(BLOCK_TOP)_$(name).sdc)
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(BLOCK_TOP)_$(corner).lib)
VIEWS_TEXT    := $(VIEWS_DIR)/$(BLOCK_TOP).lef $(VIEWS_LIBERTY) $(VIEWS_SDC) $(VIEWS_DIR)/$(BLOCK_TOP).v \
  $(VIEWS_DIR)/$(BLOCK_TOP)_scan_chains.txt $(VIEWS_DIR)/$(BLOCK_TOP)_spares.txt
VIEWS_FILES   := $(VIEWS_TEXT) $(VIEWS_DIR)/$(BLOCK_TOP).gds $(VIEWS_DIR)/$(BLOCK_TOP)_typical.spef

VIEWS_ENV = FLOW_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) $(BLOCK_ENV) THREADS=$(THREADS) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
  VIEWS_ODB=$(abspath $(FINAL_ODB)) VIEWS_SPEF=$(abspath $(FINAL_SPEF))
VIEWS_SCRIPTS := flow/settings.tcl flow/views_setup.tcl

# $(call views_session,TOOL,SCRIPT,LOG,VARIABLES)
define views_session
	@mkdir -p $(VIEWS_DIR)/work
	$(VIEWS_ENV) $(4) $(1) -threads $(THREADS) -no_init -exit $(CURDIR)/flow/$(2).tcl \
	  > $(VIEWS_DIR)/work/$(3).log 2>&1 || { tail -20 $(VIEWS_DIR)/work/$(3).log; exit 1; }
endef

# The first line of a view written by the router names the tool and its build. It is dropped, because
# the tool notes keep the versions and the views must not change with a rebuilt tool alone.
# $(call views_untagged,FILE,OUT)
define views_untagged
	sed -e '1{/generated-by/d}' $(1) > $(2).new && mv $(2).new $(2)
endef

.PHONY: views views-check views-repeat views-compare views-bad release-views

views: $(VIEWS_DIR)/views.checked $(VIEWS_DIR)/$(BLOCK_TOP).gds.gz $(VIEWS_DIR)/$(BLOCK_TOP).sha256
	@ls -l $(VIEWS_FILES) $(VIEWS_DIR)/$(BLOCK_TOP).gds.gz $(VIEWS_DIR)/$(BLOCK_TOP).sha256

views-check: $(VIEWS_DIR)/views.checked

# LAYOUT
# The views follow the content of the final layout as it stands, and never start a layout stage.
VIEWS_INPUTS = $(FINAL_ODB) $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_SPEF) $(SCAN_CHAINS)

$(VIEWS_DIR)/layout.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(VIEWS_INPUTS) > $@.new || { rm -f $@.new; echo "views: the final layout is incomplete"; exit 1; }
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# LAYOUT, NETLIST AND PARASITICS
# The GDS keeps every record of the final layout but its dates, so that the same layout always gives the
# same file.
$(VIEWS_DIR)/$(BLOCK_TOP).gds: $(VIEWS_DIR)/layout.sha256 scripts/report_gds_view.py
	$(PYTHON) scripts/report_gds_view.py $(FINAL_GDS) $@

$(VIEWS_DIR)/$(BLOCK_TOP).gds.gz: $(VIEWS_DIR)/$(BLOCK_TOP).gds
	gzip -n -c $< > $@.new && mv $@.new $@

# DIGESTS
# The netlist, GDS, SPEF and final DEF stay out of the repository. Their SHA-256 is committed instead, and
# sign-off compares it with this file as rebuilt. Every one of them repeated byte for byte across clean
# rebuilds of one commit.
VIEWS_DIGESTED := $(VIEWS_DIR)/$(BLOCK_TOP).gds $(VIEWS_DIR)/$(BLOCK_TOP).gds.gz $(VIEWS_DIR)/$(BLOCK_TOP).v \
  $(VIEWS_DIR)/$(BLOCK_TOP)_typical.spef $(FINAL_DEF)

$(VIEWS_DIR)/$(BLOCK_TOP).sha256: $(VIEWS_DIGESTED)
	{ echo "# Written by make release-views (also make views) from the final layout."; \
	  echo "# Check from the project's root with sha256sum -c."; \
	  sha256sum $(VIEWS_DIGESTED); } > $@.new && mv $@.new $@

$(VIEWS_DIR)/$(BLOCK_TOP).v: $(VIEWS_DIR)/layout.sha256
	cp $(FINAL_NETLIST) $@

# ASAP7's extraction rules hold one RC set, so this file serves the slow, fast and typical corners.
$(VIEWS_DIR)/$(BLOCK_TOP)_typical.spef: $(VIEWS_DIR)/layout.sha256
	cp $(FINAL_SPEF) $@

$(VIEWS_DIR)/$(BLOCK_TOP).lef: $(VIEWS_DIR)/layout.sha256 flow/views_lef.tcl flow/settings.tcl
	$(call views_session,$(PNR),views_lef,lef,VIEWS_OUT=$(abspath $(VIEWS_DIR)/work/$(BLOCK_TOP).lef))
	$(call views_untagged,$(VIEWS_DIR)/work/$(BLOCK_TOP).lef,$@)

# SCAN CHAINS
# The flow's chain list is checked link by link against the final netlist before it is handed over.
$(VIEWS_DIR)/$(BLOCK_TOP)_scan_chains.txt: $(VIEWS_DIR)/layout.sha256 scripts/report_scan_chains.py scripts/spares.py
	$(PYTHON) scripts/report_scan_chains.py --top $(BLOCK_TOP) --chains $(SCAN_CHAINS) --netlist $(FINAL_NETLIST) \
	  --platform $(PLATFORM_DIR) --out $@

# SPARE MAP
# Every spare cell and tie cell of the final layout with its master, place and group, for metal-only edits.
$(VIEWS_DIR)/$(BLOCK_TOP)_spares.txt: $(VIEWS_DIR)/layout.sha256 scripts/spares.py
	$(PYTHON) scripts/spares.py map --platform $(PLATFORM_DIR) --def $(FINAL_DEF) --out $@

.PHONY: spare-map
spare-map: $(VIEWS_DIR)/$(BLOCK_TOP)_spares.txt

# MODE CONSTRAINTS
# Each mode is read on the extracted layout and written back flat, with the port budgets' reference
# registers resolved. The driving cells lose their library name, which is the slow corner's.
# $(call views_sdc_write,NAME,MODE_SDC,GRADE_SDC) writes the view TOP_NAME.sdc.
define views_sdc_write
	$(call views_session,$(PNR),views_sdc,sdc_$(1),VIEWS_GRADE_SDC=$(if $(3),$(abspath $(3))) VIEWS_MODE_SDC=$(abspath $(2)) \
	  VIEWS_OUT=$(abspath $(VIEWS_DIR)/work/$(1).sdc))
	sed -e '1{/generated-by/d}' -e '/^# libraries:/d' -e 's/^\(set_driving_cell\) -library [^ ]*/\1/' \
	  $(VIEWS_DIR)/work/$(1).sdc > $@.new && mv $@.new $@
endef

VIEWS_SDC_INPUTS = $(SDC_FILES) $(VIEWS_DIR)/layout.sha256 flow/views_sdc.tcl $(VIEWS_SCRIPTS)

ifeq ($(VIEW_GRADES),)
$(VIEWS_DIR)/$(BLOCK_TOP)_%.sdc: constraints/%.sdc $(VIEWS_SDC_INPUTS)
	$(call views_sdc_write,$*,$<,)
else
# The grade's file is read ahead of the mode's, as in the sign-off configuration of that grade.
define views_sdc_grade
$(VIEWS_DIR)/$(BLOCK_TOP)_$(1)_%.sdc: constraints/%.sdc constraints/grade_$(1).sdc $$(VIEWS_SDC_INPUTS)
	$$(call views_sdc_write,$(1)_$$*,$$<,constraints/grade_$(1).sdc)
endef
$(foreach grade,$(VIEW_GRADES),$(eval $(call views_sdc_grade,$(grade))))
endif

# TIMING VIEWS
# One Liberty view per corner serves every grade. It is written from the func view of the block's build grade
# (DSP_GRADE), without the clock ports' driving cell, which the timing model would count into every arc.
VIEWS_LIB_SDC := $(VIEWS_DIR)/$(BLOCK_TOP)_$(if $(VIEW_GRADES),$(DSP_GRADE)_)func.sdc

$(VIEWS_DIR)/work/func_undriven.sdc: $(VIEWS_LIB_SDC)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(BLOCK_TOP)_%.lib: $(VIEWS_DIR)/work/func_undriven.sdc $(VIEWS_DIR)/layout.sha256 flow/views_lib.tcl $(VIEWS_SCRIPTS)
	$(call views_session,$(PNR),views_lib,lib_$*,VIEWS_CORNER=$* VIEWS_SDC=$(abspath $<) \
	  VIEWS_OUT=$(abspath $(VIEWS_DIR)/work/$(BLOCK_TOP)_$*.lib))
	$(call views_untagged,$(VIEWS_DIR)/work/$(BLOCK_TOP)_$*.lib,$@)

# READ-BACK
# Every view is read in a fresh session of the open timer. Any warning after the netlist is linked fails, and
# so does an SDC view whose dsp_clk is not the period of its grade.
# $(call views_sdc_check,DIR,NAME,GRADE) reads DIR/TOP_NAME.sdc with the netlist DIR/TOP.v.
define views_sdc_check
log=$(1)/work/check_sdc_$(2).log; \
	if ! $(VIEWS_ENV) VIEWS_DIR=$(abspath $(1)) VIEWS_CHECK=sdc VIEWS_SDC_NAME=$(2) $(OPENROAD) -threads $(THREADS) \
	  -no_init -exit $(CURDIR)/flow/views_check.tcl > $$log 2>&1; then tail -20 $$log; false; \
	elif sed -n '/^READ SDC/,$$p' $$log | grep -E 'WARNING|ERROR'; then false; \
	else \
	  echo "$(2): $$(grep '^clocks:' $$log), $$(grep '^dsp_clk:' $$log)"; \
	  awk -v period="$$(sed -n 's/^set dsp_clk_period  *//p' constraints/grade_$(3).sdc)" \
	    '$$1 == "dsp_clk:" {found = 1; if (period == "" || $$2 - period > 0.005 || period - $$2 > 0.005) bad = 1} \
	    END {exit !found || bad}' $$log || { echo "$(2): dsp_clk is not the period of grade $(3)"; false; }; \
	fi
endef

$(VIEWS_DIR)/views.checked: $(VIEWS_FILES) flow/views_check.tcl flow/views_top.v
	$(call views_session,$(OPENROAD),views_check,check_abstract,VIEWS_CHECK=abstract)
	@grep -E '^(pins|clock to)' $(VIEWS_DIR)/work/check_abstract.log
	$(call views_session,$(OPENROAD),views_check,check_spef,VIEWS_CHECK=spef)
	@sed -n '/^READ SPEF/,$$p' $(VIEWS_DIR)/work/check_spef.log
	@! sed -n '/^READ SPEF/,$$p' $(VIEWS_DIR)/work/check_spef.log | grep -E 'WARNING|ERROR'
	@for name in $(VIEWS_SDC_NAMES); do \
	  grade=$(if $(VIEW_GRADES),$${name%%_*},$(DSP_GRADE)); \
	  $(call views_sdc_check,$(VIEWS_DIR),$$name,$$grade) || exit 1; \
	done
	@touch $@

# REPEATABILITY
# The text views are written a second time from the same layout, and each must equal the first byte
# for byte.
VIEWS_REPEAT_DIR ?= $(VIEWS_DIR)/again

views-repeat: $(VIEWS_TEXT)
	rm -rf $(VIEWS_REPEAT_DIR)
	$(MAKE) --no-print-directory $(subst $(VIEWS_DIR)/,$(VIEWS_REPEAT_DIR)/,$(VIEWS_TEXT)) VIEWS_DIR=$(VIEWS_REPEAT_DIR)
	@$(MAKE) --no-print-directory views-compare

views-compare:
	@differ=0; \
	for view in $(notdir $(VIEWS_TEXT)); do \
	  if cmp -s $(VIEWS_DIR)/$$view $(VIEWS_REPEAT_DIR)/$$view; then \
	    echo "same      $$view"; \
	  else \
	    echo "DIFFERENT $$view"; differ=1; \
	    diff $(VIEWS_DIR)/$$view $(VIEWS_REPEAT_DIR)/$$view | head -6; \
	  fi; \
	done; \
	[ $$differ -eq 0 ] || { echo "views differ between two builds from one layout"; exit 1; }

# BAD INPUTS
# The chain check must refuse a list with two flops swapped and a netlist with a spare flop wired into a data
# path off every chain, the GDS copy a stream cut short, the comparison a view with one figure changed, and the
# read-back a fast view that holds the slow delays and an SDC view whose dsp_clk period is not its grade's.
VIEWS_BAD_DIR := $(VIEWS_DIR)/bad
VIEWS_BAD_SDC := $(firstword $(VIEWS_SDC_NAMES))
VIEWS_BAD_GRADE := $(if $(VIEW_GRADES),$(firstword $(VIEW_GRADES)),$(DSP_GRADE))

views-bad: $(VIEWS_TEXT)
	@rm -rf $(VIEWS_BAD_DIR) && mkdir -p $(VIEWS_BAD_DIR)
	awk 'NR == 2 {held = $$0; next} NR == 3 {print; print held; next} {print}' $(SCAN_CHAINS) > $(VIEWS_BAD_DIR)/scan_chains.txt
	$(PYTHON) scripts/report_scan_chains.py --top $(BLOCK_TOP) --chains $(VIEWS_BAD_DIR)/scan_chains.txt --netlist $(FINAL_NETLIST) \
	  --platform $(PLATFORM_DIR) --out $(VIEWS_BAD_DIR)/$(BLOCK_TOP)_scan_chains.txt; test $$? -eq 1 && echo "refused as it must be"
	$(PYTHON) tests/cases/spare_wired/generate.py flop --platform $(PLATFORM_DIR) --input $(FINAL_NETLIST) --top $(BLOCK_TOP) \
	  --out $(VIEWS_BAD_DIR)/spare_flop.v
	$(PYTHON) scripts/report_scan_chains.py --top $(BLOCK_TOP) --chains $(SCAN_CHAINS) --netlist $(VIEWS_BAD_DIR)/spare_flop.v \
	  --platform $(PLATFORM_DIR) --out $(VIEWS_BAD_DIR)/$(BLOCK_TOP)_scan_chains.txt; test $$? -eq 1 && echo "refused as it must be"
	head -c 100000 $(FINAL_GDS) > $(VIEWS_BAD_DIR)/cut.gds
	$(PYTHON) scripts/report_gds_view.py $(VIEWS_BAD_DIR)/cut.gds $(VIEWS_BAD_DIR)/$(BLOCK_TOP).gds; \
	  test $$? -eq 1 && echo "refused as it must be"
	cp $(VIEWS_TEXT) $(VIEWS_BAD_DIR)/
	sed -i '0,/capacitance : [0-9.]*/s//capacitance : 9.999/' $(VIEWS_BAD_DIR)/$(BLOCK_TOP)_slow.lib
	$(MAKE) --no-print-directory views-compare VIEWS_REPEAT_DIR=$(VIEWS_BAD_DIR); test $$? -ne 0 && echo "refused as it must be"
	mkdir -p $(VIEWS_BAD_DIR)/corners/work
	cp $(VIEWS_DIR)/$(BLOCK_TOP).lef $(VIEWS_DIR)/$(BLOCK_TOP)_slow.lib $(VIEWS_DIR)/$(BLOCK_TOP)_typical.lib $(VIEWS_BAD_DIR)/corners/
	sed '1s/$(BLOCK_TOP)_slow/$(BLOCK_TOP)_fast/' $(VIEWS_DIR)/$(BLOCK_TOP)_slow.lib > $(VIEWS_BAD_DIR)/corners/$(BLOCK_TOP)_fast.lib
	$(VIEWS_ENV) VIEWS_DIR=$(abspath $(VIEWS_BAD_DIR)/corners) VIEWS_CHECK=abstract $(OPENROAD) -threads $(THREADS) -no_init -exit \
	  $(CURDIR)/flow/views_check.tcl > $(VIEWS_BAD_DIR)/corners/check.log 2>&1; status=$$?; \
	  grep -E 'clock to|does not grow' $(VIEWS_BAD_DIR)/corners/check.log; \
	  test $$status -eq 1 && grep -q 'does not grow' $(VIEWS_BAD_DIR)/corners/check.log && echo "refused as it must be"
	mkdir -p $(VIEWS_BAD_DIR)/work
	sed -i 's/^\(create_clock -name dsp_clk -period\) [0-9.]*/\1 1000.0000/' $(VIEWS_BAD_DIR)/$(BLOCK_TOP)_$(VIEWS_BAD_SDC).sdc
	@$(call views_sdc_check,$(VIEWS_BAD_DIR),$(VIEWS_BAD_SDC),$(VIEWS_BAD_GRADE)); \
	  test $$? -ne 0 && grep -q '^dsp_clk: 1000.00 ps' $(VIEWS_BAD_DIR)/work/check_sdc_$(VIEWS_BAD_SDC).log && echo "refused as it must be"

# RELEASE
# Only the text views and the digests are copied. The netlist and the GDS are built, never committed.
RELEASE_VIEWS_DIR ?= $(RELEASE_DIR)/views
RELEASE_TEXT      := $(filter-out $(VIEWS_DIR)/$(BLOCK_TOP).v,$(VIEWS_TEXT)) $(VIEWS_DIR)/$(BLOCK_TOP).sha256

# An SDC view that the block no longer writes (one named by mode alone, before the grades) is removed.
release-views: $(VIEWS_DIR)/views.checked $(RELEASE_TEXT)
	@mkdir -p $(RELEASE_VIEWS_DIR)
	rm -f $(addprefix $(RELEASE_VIEWS_DIR)/,$(BLOCK_TOP).v $(BLOCK_TOP).gds.gz $(BLOCK_TOP).gds.sha256)
	@for view in $(RELEASE_VIEWS_DIR)/$(BLOCK_TOP)_*.sdc; do \
	  case " $(notdir $(VIEWS_SDC)) " in *" $$(basename $$view) "*) ;; *) test ! -e $$view || { rm $$view && echo "removed $$view"; };; esac; \
	done
	cp $(RELEASE_TEXT) $(RELEASE_VIEWS_DIR)/
	@ls -l $(RELEASE_VIEWS_DIR)

.PHONY: sdc-exceptions sdc-exceptions-bad

# MODE EXCEPTIONS
# Every exception and derate of a mode's source SDC, read with its grade's file, must stand in its flattened
# view, and nothing more. Each grade of the views is compared on its own.
SDC_CHECK = $(PYTHON) scripts/sdc_exceptions.py --top $(BLOCK_TOP) --constraints constraints --netlist $(VIEWS_DIR)/$(BLOCK_TOP).v
SDC_GRADED = $(if $(VIEW_GRADES),--graded)

sdc-exceptions:
	$(call need_files,$(VIEWS_SDC) $(VIEWS_DIR)/$(BLOCK_TOP).v)
	@failed=""; \
	for grade in $(BLOCK_GRADES); do \
	  echo "grade $$grade"; \
	  $(SDC_CHECK) --views $(VIEWS_DIR) --grade $$grade $(SDC_GRADED) || failed="$$failed $$grade"; \
	done; \
	[ -z "$$failed" ] || { echo "sdc exceptions failed at grade$$failed"; exit 1; }

# The bad copy of each grade's views bounds the converter reset 100 ps later in func and drops one chain
# input's case analysis in capture. An edit that matches nothing leaves the copy good, and the target then
# fails. With two grades or more, the views of the first grade are also compared as the second's, which
# differ in the dsp_clk bounds.
SDC_BAD_DIR = $(VIEWS_DIR)/work/sdc_bad
SDC_BAD_PREFIX = $(BLOCK_TOP)$(if $(VIEW_GRADES),_$${grade})

sdc-exceptions-bad:
	$(call need_files,$(VIEWS_SDC) $(VIEWS_DIR)/$(BLOCK_TOP).v)
	@rm -rf $(SDC_BAD_DIR) && mkdir -p $(SDC_BAD_DIR)
	@for grade in $(BLOCK_GRADES); do \
	  cp $(VIEWS_SDC) $(SDC_BAD_DIR)/ || exit 1; \
	  sed -i 's/-from \[get_ports {conv_rst_n}\] 2034.5000/-from [get_ports {conv_rst_n}] 2134.5000/' $(SDC_BAD_DIR)/$(SDC_BAD_PREFIX)_func.sdc; \
	  sed -i '/^set_case_analysis 0 \[get_ports {test_si\[3\]}\]/d' $(SDC_BAD_DIR)/$(SDC_BAD_PREFIX)_capture.sdc; \
	  $(SDC_CHECK) --views $(SDC_BAD_DIR) --grade $$grade $(SDC_GRADED) > $(SDC_BAD_DIR)/$$grade.log; status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR)|missing from|only in' $(SDC_BAD_DIR)/$$grade.log; \
	  [ $$status -eq 1 ] && echo "grade $$grade: refused as it must be" || exit 1; \
	done
ifneq ($(word 2,$(VIEW_GRADES)),)
	@first=$(word 1,$(VIEW_GRADES)); second=$(word 2,$(VIEW_GRADES)); \
	for mode in $(VIEWS_MODES); do \
	  cp $(VIEWS_DIR)/$(BLOCK_TOP)_$${first}_$$mode.sdc $(SDC_BAD_DIR)/$(BLOCK_TOP)_$${second}_$$mode.sdc || exit 1; \
	done; \
	$(SDC_CHECK) --views $(SDC_BAD_DIR) --grade $$second --graded > $(SDC_BAD_DIR)/swapped.log; status=$$?; \
	grep -E '^(PASS|FAIL|ERROR)' $(SDC_BAD_DIR)/swapped.log; \
	[ $$status -eq 1 ] && echo "grade $$first read as $$second: refused as it must be"
endif
