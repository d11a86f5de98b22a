THREADS      ?= 4
NUM_CARRIERS ?= default
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3
SIGNOFF      ?= signoff
export FLOW_HOME

# BLOCK
# lateen_dfe is the three-carrier block, lateen_dfe4 the four-carrier one. Each has its design description,
# build folder and setup under flow/BLOCK. The top module and the prefix in front of every released
# instance name are read from the setup, so that the scripts and checks find the same cells in both.
BLOCK ?= lateen_dfe
include flow/$(BLOCK)/block.mk
BLOCK_SETUP    := flow/$(BLOCK)/setup.tcl
BLOCK_TOP      := $(shell sed -n 's/^set block_top  *\([A-Za-z0-9_]*\).*/\1/p' $(BLOCK_SETUP))
BLOCK_PREFIX   := $(shell sed -n 's/^set instance_prefix  *"\{0,1\}\([A-Za-z0-9_.]*\).*/\1/p' $(BLOCK_SETUP))
BLOCK_ENV       = BLOCK_SETUP=$(abspath $(BLOCK_SETUP)) BLOCK_TOP=$(BLOCK_TOP) BLOCK_PREFIX=$(BLOCK_PREFIX)

# SPEED GRADE
# Every session that reads the constraints without a grade file of its own (synthesis, layout, own checks)
# takes the block's build grade from DSP_GRADE: constraints/grade_$(DSP_GRADE).sdc.
export DSP_GRADE
# Every grade that the block is signed off at, each with its own SDC views, else the build grade alone.
BLOCK_GRADES := $(or $(VIEW_GRADES),$(DSP_GRADE))

# SOURCES
# The RTL list is the one in the design description, each pattern expanded in sorted order.
RTL_FILES := $(shell $(PYTHON) -c 'import glob, json; \
  print(" ".join(name for pattern in json.load(open("$(DESIGN_JSON)"))["files"] for name in sorted(glob.glob(pattern))))')
MACRO_MODELS := models/fakeram7_64x256.sv models/fakeram7_256x32.sv
SDC_FILES    := $(sort $(wildcard constraints/*.sdc))
BENCH_FILES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

# METAL REVISION
# METAL_REV builds the block at another metal revision, in a synthesis folder of its own. Simulator runs
# then take it as the RTL's macro, and the bench expects BENCH_METAL_REV, which follows it unless given.
METAL_REV       ?=
BENCH_METAL_REV ?= $(METAL_REV)

REV_DIR       := $(BUILD_DIR)$(if $(METAL_REV),/rev$(METAL_REV))
SYNTH_DIR     ?= $(REV_DIR)/synth
ifneq ($(METAL_REV),)
FLOW_DIR      ?= $(REV_DIR)/flow
CHECK_DIR     ?= $(REV_DIR)/checks
endif
SYNTH_NETLIST := $(SYNTH_DIR)/$(BLOCK_TOP).v
FLOW_NETLIST  := $(SYNTH_NETLIST)

include tools/tools.mk
include flow/flow.mk

PLACED_NETLIST ?= $(FLOW_DIR)/2_place.v

# CONTENT HASHES
# A stamp is rewritten only when the hashes of its inputs change, so a new checkout or a touched file
# with the same content redoes nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

.PHONY: help all synth synth-sweep equiv equiv-placed equiv-final equiv-final-bad equiv-release equiv-release-bad lint sim early ci ci-bench signoff model clean-synth FORCE
.PHONY: cell-models controller-sim reset-x scan-sim scan-sim-placed clock-check clock-split targets-check own-checks own-checks-bad
.PHONY: controller-sim-bad reset-x-bad scan-sim-bad scan-sim-placed-bad clock-check-bad clock-split-bad targets-check-bad
.PHONY: gating-test gating-test-bad
FORCE:

help:
	@echo "make synth           synthesis at NUM_CARRIERS=$(NUM_CARRIERS) into $(SYNTH_DIR)"
	@echo "make synth-sweep     synthesis at NUM_CARRIERS 3, 4 and 5 into $(SYNTH_DIR)/n3 .. n5"
	@echo "make equiv           synthesized netlist against the RTL"
	@echo "make equiv-placed    placed netlist, with its scan chains, against the RTL"
	@echo "make equiv-final     final routed netlist, scan held off, against the RTL (part of make signoff)"
	@echo "make equiv-release   each gated unit, test_se held low, against the RTL of release $(RELEASE_COMMIT)"
	@echo "make equiv-release-bad  the carrier path with one load condition left out of a gate, which must fail"
	@echo "make lint            RTL lint"
	@echo "make sim             testbench on the RTL in the simulator, with SIM_PLUSARGS (+test=workload)"
	@echo "make floorplan | place | cts | route | final   layout stages"
	@echo "make metal-eco ECO_PATCH=P [ECO_DIR=D]  metal-only ECO of patch P on the final DEF, into D (build/eco/NAME)"
	@echo "make metal-eco-check spare, revision and chain view checks on the ECO in ECO_DIR (part of make metal-eco)"
	@echo "make metal-eco-check-bad the same against the start's chain list and revision 0, which must fail"
	@echo "make metal-eco-bad   patches that the ECO stage must refuse: no spare, a used spare, wrong clocks, a broken chain"
	@echo "make def-compare-bad the ECO's DEF comparison on a DEF with one cell moved, which must fail"
	@echo "make trial-patch     the trial ECO's patch for the final DEF: revision 0 to 1, a register and a gate on spares"
	@echo "make eco-link-hold ECO_PATCH=P [ECO_DIR=D]  hold at FF in shift into the chain links that patch P inserted"
	@echo "make drc-windows DRC_WINDOWS_DRAWS='L=DIR ...'  DRC windows of the rerouted nets against those each draw checked"
	@echo "make views           hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by grade (VIEW_GRADES) and mode"
	@echo "make pictures        layout, clock tree and congestion pictures in doc/, from the layout in FLOW_DIR"
	@echo "make release-views   text views and the digests of the built netlist, GDS, SPEF and DEF into $(RELEASE_DIR)/views"
	@echo "make views-repeat    text views written twice from one layout and compared byte for byte"
	@echo "make views-check     every view read back in the open timer, against the final netlist"
	@echo "make views-bad       chain list, GDS copy, view comparison and corner order on damaged inputs, which must be refused"
	@echo "make release-reports timing, closing paths, clock tree and sign-off excerpts into $(RELEASE_DIR)/reports"
	@echo "make release-reports-bad  each report's extraction on a damaged input, which must be refused"
	@echo "make check-place-bad  placement refusing a constraint that matches nothing"
	@echo "make early           sign-off constraint and tap checks on the placed DEF, each configuration"
	@echo "make ci              what CI runs"
	@echo "make signoff         layout, views, every configuration in SIGNOFF_CONFIGS, then equiv-final and own-checks"
	@echo "make own-checks      controller pulses, reset X, scan shift, clock tree, layout targets and spare cells"
	@echo "make clock-split     clock insertion by stage and by tree segment, and SRAM clock advance"
	@echo "make clock-split-bad the same on a SPEF without the dsp_clk tree's nets, which must fail"
	@echo "make gating-slack    worst setup and hold at the block clock gates' enables, every mode, SS and FF"
	@echo "make gating-slack-grades  the same at every grade of the block, into CHECK_DIR/gating_slack_GRADE"
	@echo "make own-checks-bad  each of those on its bad input, which must fail"
	@echo "make rev-check       metal revision tie pairs and their paths to the ID read in the synthesized netlist, at the RTL's revision"
	@echo "make rev-check-final the same in FINAL_NETLIST, at METAL_REV when given"
	@echo "make rev-check-bad | rev-check-final-bad  each on a netlist with one bit folded, which must fail"
	@echo "make spare-mix       spare mix, grid pitch and group count from the placed netlist, for the block's ECO file"
	@echo "make spare-check     every spare cell of the final layout free or used, none half wired, groups as the ECO file; the reach"
	@echo "make spare-check-bad the same on layouts with a spare wired wrongly, which must fail"
	@echo "make equiv-spare-bad a spare buffer in place of an inverter, which the equivalence check must refuse"
	@echo "make spare-map       the spare cells' map from the final layout, into the views folder"
	@echo "make controller-timed      controller pulses in the routed netlist with SDF delays, SS and FF, at each grade's dsp_clk"
	@echo "make controller-timed-bad  the same on a one-pulse netlist and a slowed combiner, which must fail"
	@echo "make controller-timed-doc  copies its pictures and log excerpts into doc/controller"
	@echo "make model           reference model tests"
	@echo "make cases-check     every bench case file written again from the model, each as committed"
	@echo "make cases-check-bad the same compare on a written file with an extra sample, which must fail"
	@echo "make gating-test     gated CIC decimator alone, with a reset between strobes, in the simulator"
	@echo "make gating-test-bad the same with the reset left out of one gate's enable, which must fail"
	@echo "Variables: THREADS=$(THREADS) NUM_CARRIERS=$(NUM_CARRIERS) METAL_REV=$(METAL_REV) BENCH_METAL_REV=$(BENCH_METAL_REV)"

all: synth equiv

# SYNTHESIS
# The stamps name the revision only when one is given, so the default build keeps its stamps.
REV_STAMP = $(if $(METAL_REV), METAL_REV=$(METAL_REV))

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) tools/synth.tcl tools/synth_cells.tcl $(SDC_FILES),$(BLOCK_TOP) NUM_CARRIERS=$(NUM_CARRIERS)$(REV_STAMP) DSP_GRADE=$(DSP_GRADE) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synth_run,$(SYNTH_DIR))

synth: $(SYNTH_NETLIST)

synth-sweep:
	for carriers in 3 4 5; do \
	  $(MAKE) --no-print-directory synth NUM_CARRIERS=$$carriers SYNTH_DIR=$(SYNTH_DIR)/n$$carriers || exit 1; \
	done

# EQUIVALENCE
$(SYNTH_DIR)/equiv.sha256: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(RTL_FILES) tools/equiv.sh tools/equiv_libraries.sh,NUM_CARRIERS=$(NUM_CARRIERS)$(REV_STAMP) $(EQUIV_VERSION))

$(SYNTH_DIR)/equiv.passed: $(SYNTH_DIR)/equiv.sha256
	$(call equiv_run,$(SYNTH_DIR)/equiv,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)
	@touch $@

equiv: $(SYNTH_DIR)/equiv.passed

# The placed netlist is written from the DEF, since the layout database is the router's own.
$(PLACED_NETLIST): $(PLACED_DEF) scripts/def_to_verilog.tcl
	@mkdir -p $(@D)
	DEF_FILE=$(PLACED_DEF) VERILOG_FILE=$@ $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  scripts/def_to_verilog.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(FLOW_DIR)/equiv.sha256: $(PLACED_NETLIST) FORCE
	$(call content_stamp,$(PLACED_NETLIST) $(RTL_FILES) tools/equiv.sh tools/equiv_libraries.sh,NUM_CARRIERS=$(NUM_CARRIERS)$(REV_STAMP) $(EQUIV_VERSION))

$(FLOW_DIR)/equiv.passed: $(FLOW_DIR)/equiv.sha256 $(SYNTH_NETLIST)
	$(call equiv_run,$(FLOW_DIR)/equiv,$(PLACED_NETLIST),$(SYNTH_DIR)/stages)
	@touch $@

equiv-placed: $(FLOW_DIR)/equiv.passed

# The final netlist carries the hold buffers, the tree and every later repair. It is compared with scan held off.
FINAL_EQUIV_DIR := $(FLOW_DIR)/equiv_final

$(FINAL_EQUIV_DIR).sha256: $(FLOW_DIR)/5_final.v FORCE
	$(call content_stamp,$(FLOW_DIR)/5_final.v $(RTL_FILES) tools/equiv.sh tools/equiv_libraries.sh,NUM_CARRIERS=$(NUM_CARRIERS)$(REV_STAMP) $(EQUIV_VERSION))

$(FINAL_EQUIV_DIR).passed: $(FINAL_EQUIV_DIR).sha256 $(SYNTH_NETLIST)
	$(call equiv_run,$(FINAL_EQUIV_DIR),$(FLOW_DIR)/5_final.v,$(SYNTH_DIR)/stages)
	@touch $@

equiv-final: $(FINAL_EQUIV_DIR).passed

# The bad input is the final netlist with one gate of the datapath swapped for another function. It must
# end in a proven difference, not in an undecided or crashed run.
EQUIV_BAD_DIR = $(CHECK_DIR)/equiv_bad

equiv-final-bad:
	$(call need_files,$(FLOW_DIR)/5_final.v $(SYNTH_NETLIST))
	@mkdir -p $(EQUIV_BAD_DIR)
	$(PYTHON) tests/cases/equiv_swapped/generate.py --netlist $(FLOW_DIR)/5_final.v --out $(EQUIV_BAD_DIR)/5_final.v
	$(call equiv_refused,$(EQUIV_BAD_DIR)/work,$(EQUIV_BAD_DIR)/5_final.v,$(SYNTH_DIR)/stages)
	@echo "refused as it must be"

# RELEASE EQUIVALENCE
# Each unit that gained clock gates after the release is checked alone against the release RTL, with
# test_se held low. Every unit runs even when one before it fails.
RELEASE_COMMIT  := 77d019d
RELEASE_RTL_DIR := build/release_$(RELEASE_COMMIT)
EQUIV_UNIT_DIR  := build/equiv_release

# One unit a line, with the parameters that the top gives its instance after a colon.
EQUIV_UNITS := lateen_carrier_path
EQUIV_UNITS += lateen_rx_front
EQUIV_UNITS += lateen_tx_back
EQUIV_UNITS += lateen_mgmt:NUM_CARRIERS=3
EQUIV_UNITS += lateen_band_scanner
EQUIV_UNITS += lateen_engine:NUM_CARRIERS=3
EQUIV_UNITS += lateen_dsp_regs:NUM_CARRIERS=3
EQUIV_UNITS += lateen_arrival
EQUIV_UNITS += lateen_carrier_sum:NUM_CARRIERS=3
EQUIV_UNITS += lateen_async_fifo:WIDTH=36,DEPTH=8,WRITE_STAGES=2,READ_STAGES=3:WORD_GATES=1
EQUIV_UNITS += lateen_async_fifo:WIDTH=36,DEPTH=16,WRITE_STAGES=3,READ_STAGES=2:WORD_GATES=1

$(RELEASE_RTL_DIR)/rtl.done:
	rm -rf $(@D)
	@mkdir -p $(@D)
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(@D)
	@touch $@

equiv-release: $(RELEASE_RTL_DIR)/rtl.done
	@failed=""; \
	for unit in $(EQUIV_UNITS); do \
	  name=$$(echo $$unit | tr ':,=' '_-_'); \
	  $(call equiv_unit_command,$(EQUIV_UNIT_DIR)/$$name,$$unit,$(RELEASE_RTL_DIR)/rtl/*.sv,$(RTL_FILES)) \
	    || failed="$$failed $$name"; \
	done; \
	count=$$(echo $$failed | wc -w); \
	[ -z "$$failed" ] || echo "failed:$$failed"; \
	echo "$$(($(words $(EQUIV_UNITS)) - count)) passed, $$count failed"; \
	[ -z "$$failed" ]

# The bad input leaves the frequency word write out of the correction gate of the tracking loop, inside the
# carrier path. It must end in a proven difference, not in an undecided or crashed run.
EQUIV_RELEASE_BAD_DIR := $(EQUIV_UNIT_DIR)/dropped
EQUIV_RELEASE_BAD_RTL := $(EQUIV_RELEASE_BAD_DIR)/lateen_tracking_loop.sv

$(EQUIV_RELEASE_BAD_RTL): rtl/lateen_tracking_loop.sv tests/cases/equiv_release_dropped/dropped.patch
	@mkdir -p $(@D)
	patch -s -o - $< tests/cases/equiv_release_dropped/dropped.patch > $@ || { rm -f $@; exit 1; }

equiv-release-bad: $(RELEASE_RTL_DIR)/rtl.done $(EQUIV_RELEASE_BAD_RTL)
	@$(call equiv_unit_command,$(EQUIV_RELEASE_BAD_DIR)/lateen_carrier_path,lateen_carrier_path,$(RELEASE_RTL_DIR)/rtl/*.sv,\
	  $(filter-out rtl/lateen_tracking_loop.sv,$(RTL_FILES)) $(EQUIV_RELEASE_BAD_RTL)); status=$$?; \
	  echo "exit $$status"; [ $$status -eq 1 ] && echo "refused as it must be"

# CHECKS
lint:
	$(call lint_run,build/lint)

# The simulator exits 0 after a bench that prints its fail line, so the log must end the run with BENCH PASS.
SIM_PLUSARGS ?= +test=workload
SIM_LOG      ?= $(REV_DIR)/sim/sim.log

sim:
	@mkdir -p $(dir $(SIM_LOG))
	$(call sim_run,$(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])'),$(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES),1,$(SIM_PLUSARGS)) \
	  > $(SIM_LOG) 2>&1; status=$$?; cat $(SIM_LOG); \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(SIM_LOG) && ! grep -q '^BENCH FAIL' $(SIM_LOG)

# Each configuration holds the constraints of its own grade to its limits.
early: $(PLACED_DEF)
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run $$config --early $(PLACED_DEF) || failed="$$failed $$config"; \
	done; \
	[ -z "$$failed" ] || { echo "early failed:$$failed"; exit 1; }

model:
	$(PYTHON) tests/test_model.py

# CI
# The two blocks run side by side, each through the bench checks, the flow through placement and the checks
# on the placed design, with THREADS each. Their lines interleave in the log, so that CI prints as it goes.
# Every step runs even when an earlier one fails, except those that need the placed design of its block.
# Each block writes its tally, and a missing tally fails CI.
CI_BLOCKS       := lateen_dfe lateen_dfe4
CI_PLACED_STEPS := equiv-placed early check-floorplan rev-check rev-check-placed
CI_DIR          := build/ci

ci: tools-check
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j $(words $(CI_BLOCKS)) --output-sync=line $(addprefix ci-block-,$(CI_BLOCKS)); \
	failed=""; total=2; \
	$(MAKE) --no-print-directory gating-test || failed="gating-test"; \
	$(MAKE) --no-print-directory cases-check || failed="$$failed cases-check"; \
	for block in $(CI_BLOCKS); do \
	  if [ -f $(CI_DIR)/$$block.tally ]; then \
	    read steps block_failed < $(CI_DIR)/$$block.tally; \
	    total=$$((total + steps)); failed="$$failed $$block_failed"; \
	  else \
	    total=$$((total + 1)); failed="$$failed $$block:tally"; \
	  fi; \
	done; \
	count=$$(echo $$failed | wc -w); \
	[ -z "$$(echo $$failed)" ] || echo "failed:$$failed"; \
	echo "$$((total - count)) passed, $$count failed"; \
	[ $$count -eq 0 ]

ci-block-%:
	@failed=""; total=0; \
	total=$$((total + 1)); $(MAKE) --no-print-directory -j1 ci-bench BLOCK=$* || failed="$$failed $*:ci-bench"; \
	total=$$((total + 1)); \
	if $(MAKE) --no-print-directory -j1 placed-def BLOCK=$*; then \
	  for step in $(CI_PLACED_STEPS); do \
	    total=$$((total + 1)); $(MAKE) --no-print-directory -j1 $$step BLOCK=$* || failed="$$failed $*:$$step"; \
	  done; \
	else \
	  failed="$$failed $*:placement $(addprefix $*:,$(CI_PLACED_STEPS))"; total=$$((total + $(words $(CI_PLACED_STEPS)))); \
	fi; \
	echo "$$total$$failed" > $(CI_DIR)/$*.tally; \
	echo "$*: $$total steps,$${failed:- none} failed"

.PHONY: placed-def
placed-def: $(PLACED_DEF)

# The first configuration of SIGNOFF_CONFIGS is the build grade's. It runs coverage and mutants too, which
# count from RTL freeze on, and every other grade runs the bench at its own period. A run empties its folder,
# so each has its own.
CI_BENCH_CHECKS := lock,design,bench,coverage,mutants

ci-bench:
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); checks=design,bench; \
	  [ $$config = $(firstword $(SIGNOFF_CONFIGS)) ] && checks=$(CI_BENCH_CHECKS); \
	  $(SIGNOFF) run $$config --only $$checks -j $(THREADS) --out $(CI_DIR)/bench_$$name || failed="$$failed $$name"; \
	done; \
	[ -z "$$failed" ] || { echo "bench failed:$$failed"; exit 1; }

# SIGN-OFF
# The final layout and its views, then every configuration of the block in the order of SIGNOFF_CONFIGS, then
# the equivalence of the final netlist and the own checks. Every step runs even when one before it fails.
# SIGNOFF_ARGS passes --record or -j to each run of the command.
SIGNOFF_ARGS ?=

signoff: $(SYNTH_NETLIST) final
	@test -n "$(SIGNOFF_CONFIGS)" || { echo "SIGNOFF_CONFIGS is empty"; exit 1; }
	@failed=""; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run $$config $(SIGNOFF_ARGS) || failed="$$failed $$config"; \
	done; \
	$(MAKE) --no-print-directory equiv-final || failed="$$failed equiv-final"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# OWN CHECKS
CHECK_DIR      ?= $(BUILD_DIR)/checks
CELL_MODEL_DIR := $(CHECK_DIR)/cells

# The check scripts read the block's top module and instance prefix through flow/names.tcl, and the benches
# choose their top by the macros of the design description (CARRIERS for the four-carrier block).
NAMES_ENV    = FLOW_ROOT=$(CURDIR) $(BLOCK_ENV)
SIM_DEFINES := $(shell $(PYTHON) -c 'import json; \
  print(" ".join(f"{name}={value}" for name, value in json.load(open("$(DESIGN_JSON)"))["bench"].get("defines", {}).items()))')
SIM_DEFINES += $(if $(METAL_REV),LATEEN_METAL_REV=$(METAL_REV)) $(if $(BENCH_METAL_REV),METAL_REV=$(BENCH_METAL_REV))

# The checks read the netlists and layouts as they stand and never start synthesis or a layout stage.
# $(call need_files,FILES)
define need_files
	@for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done
endef

# A bench passes on exit status 0 with its own pass line in the log, so a run that stops early fails.
# $(call bench_check,TOP,FILES,LOG,PASS_LINE)
define bench_check
	@mkdir -p $(dir $(3))
	$(call sim_gate_run,$(1),$(2),-I $(SCAN_DIR)) > $(3) 2>&1; status=$$?; \
	  grep -E 'PASS|FAIL|^ok|wrong|unknown' $(3) | tail -12; \
	  [ $$status -eq 0 ] && grep -q '$(4)' $(3)
endef

# A bad input must be refused by the check itself: a failed run that still printed its fail line.
# $(call bench_refuses,TOP,FILES,LOG,FAIL_LINE)
define bench_refuses
	@mkdir -p $(dir $(3))
	$(call sim_gate_run,$(1),$(2),-I $(SCAN_DIR)) > $(3) 2>&1; status=$$?; \
	  grep -E 'PASS|FAIL|^ok|wrong|unknown' $(3) | tail -6; \
	  [ $$status -ne 0 ] && grep -q '$(4)' $(3) && echo "refused as it must be"
endef

$(CELL_MODEL_DIR)/models.done: scripts/make_cell_models.py
	$(PYTHON) scripts/make_cell_models.py --platform $(FLOW_HOME)/platforms/asap7 --out $(CELL_MODEL_DIR)
	@touch $@

cell-models: $(CELL_MODEL_DIR)/models.done

# CONTROLLER PULSES
CONTROLLER_RTL := rtl/lateen_clock_controller.sv rtl/lateen_sync.sv rtl/lateen_clock_gate.sv rtl/lateen_clock_or.sv
CONTROLLER_SDC := tests/controller/controller.sdc
CONTROLLER_TB  := tests/controller/controller_tb.sv
CONTROLLER_DIR := $(CHECK_DIR)/controller

$(CONTROLLER_DIR)/synth_%.v: $(CONTROLLER_RTL) $(CONTROLLER_SDC) tools/synth_controller.tcl tools/synth_cells.tcl
	$(call synth_controller_run,$@,$*,$(CONTROLLER_SDC),$(CONTROLLER_RTL))

$(CONTROLLER_DIR)/routed_%.v: $(FINAL_NETLIST) scripts/extract_instances.py
	$(PYTHON) scripts/extract_instances.py --netlist $< --top $(BLOCK_TOP) --prefix $(BLOCK_PREFIX)u_ctrl_$* \
	  --module lateen_clock_controller --input func_clk=$*_clk --input scan_clk=scan_clk --input test_mode=test_mode \
	  --input test_se=test_se --input test_trigger=test_trigger --output clk_out --out $@

CONTROLLER_NETLISTS := synth_3 synth_2 routed_dsp routed_conv routed_mgmt

controller-sim: cell-models $(foreach netlist,$(CONTROLLER_NETLISTS),$(CONTROLLER_DIR)/$(netlist).v)
	@failed=""; \
	for netlist in $(CONTROLLER_NETLISTS); do \
	  echo "controller $$netlist"; \
	  $(MAKE) --no-print-directory controller-run CONTROLLER_NETLIST=$(CONTROLLER_DIR)/$$netlist.v || failed="$$failed $$netlist"; \
	done; \
	[ -z "$$failed" ] || { echo "controller failed:$$failed"; exit 1; }

.PHONY: controller-run
controller-run:
	$(call bench_check,controller_tb,$(CONTROLLER_NETLIST) $(CONTROLLER_TB),$(CONTROLLER_NETLIST:.v=.sim.log),CONTROLLER PASS)

# The bad controller loads one pulse in place of two.
CONTROLLER_BAD_DIR := $(CONTROLLER_DIR)/one_pulse
CONTROLLER_BAD_RTL := $(CONTROLLER_BAD_DIR)/lateen_clock_controller.sv $(filter-out rtl/lateen_clock_controller.sv,$(CONTROLLER_RTL))

$(CONTROLLER_BAD_DIR)/lateen_clock_controller.sv: rtl/lateen_clock_controller.sv tests/cases/controller_one_pulse/one_pulse.patch
	@mkdir -p $(@D)
	patch -s -o - $< tests/cases/controller_one_pulse/one_pulse.patch > $@ || { rm -f $@; exit 1; }

$(CONTROLLER_BAD_DIR)/synth_3.v: $(CONTROLLER_BAD_RTL) $(CONTROLLER_SDC) tools/synth_controller.tcl tools/synth_cells.tcl
	$(call synth_controller_run,$@,3,$(CONTROLLER_SDC),$(CONTROLLER_BAD_RTL))

controller-sim-bad: cell-models $(CONTROLLER_BAD_DIR)/synth_3.v
	$(call bench_refuses,controller_tb,$(CONTROLLER_BAD_DIR)/synth_3.v $(CONTROLLER_TB),$(CONTROLLER_BAD_DIR)/sim.log,CONTROLLER FAIL)

# RESET X
RESET_X_TB  := tests/reset_x/reset_x_tb.sv
RESET_X_DIR := $(CHECK_DIR)/reset_x

reset-x: cell-models
	$(call need_files,$(SYNTH_NETLIST))
	@mkdir -p $(RESET_X_DIR)
	$(call sim_run,reset_x_tb,$(RTL_FILES) $(MACRO_MODELS) $(RESET_X_TB),1,) > $(RESET_X_DIR)/rtl.log 2>&1; status=$$?; \
	  tail -3 $(RESET_X_DIR)/rtl.log; [ $$status -eq 0 ] && grep -q 'RESET X PASS' $(RESET_X_DIR)/rtl.log
	$(call bench_check,reset_x_tb,$(SYNTH_NETLIST) $(MACRO_MODELS) $(RESET_X_TB),$(RESET_X_DIR)/netlist.log,RESET X PASS)

reset-x-bad: cell-models
	$(call need_files,$(SYNTH_NETLIST))
	@mkdir -p $(RESET_X_DIR)
	$(PYTHON) tests/cases/reset_x_unreset/generate.py --netlist $(SYNTH_NETLIST) --prefix=$(BLOCK_PREFIX) \
	  --out $(RESET_X_DIR)/unreset.v
	$(call bench_refuses,reset_x_tb,$(RESET_X_DIR)/unreset.v $(MACRO_MODELS) $(RESET_X_TB),$(RESET_X_DIR)/unreset.log,RESET X FAIL)

# GATED DECIMATOR
# The decimator alone against the CIC arithmetic, with a reset between two strobes. The bad input leaves
# the reset out of the first integrator's gate, so that stage keeps its sum through the reset.
GATING_TB      := tests/gating/cic_decimator_tb.sv
GATING_RTL     := rtl/lateen_cic_decimator.sv rtl/lateen_clock_gate.sv
GATING_DIR     := $(CHECK_DIR)/gating
GATING_BAD_DIR := $(GATING_DIR)/unreset

gating-test:
	@mkdir -p $(GATING_DIR)
	$(call sim_run,cic_decimator_tb,$(GATING_RTL) $(GATING_TB),1,) > $(GATING_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E '^(output|reset cycle)' $(GATING_DIR)/sim.log | head -4; grep 'GATING TEST' $(GATING_DIR)/sim.log; \
	  [ $$status -eq 0 ] && grep -q 'GATING TEST PASS' $(GATING_DIR)/sim.log

$(GATING_BAD_DIR)/lateen_cic_decimator.sv: rtl/lateen_cic_decimator.sv tests/cases/gating_unreset/unreset.patch
	@mkdir -p $(@D)
	patch -s -o - $< tests/cases/gating_unreset/unreset.patch > $@ || { rm -f $@; exit 1; }

gating-test-bad: $(GATING_BAD_DIR)/lateen_cic_decimator.sv
	$(call sim_run,cic_decimator_tb,$< rtl/lateen_clock_gate.sv $(GATING_TB),1,) > $(GATING_BAD_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E '^(output|reset cycle)' $(GATING_BAD_DIR)/sim.log | head -4; grep 'GATING TEST' $(GATING_BAD_DIR)/sim.log; \
	  [ $$status -ne 0 ] && grep -q 'GATING TEST FAIL' $(GATING_BAD_DIR)/sim.log && echo "refused as it must be"

# SCAN SHIFT
# The final netlist goes with the chain order of the tree stage, and one written from the placed DEF with the
# placement's order. The final pair is used when it is there.
SCAN_TB      := tests/scan/scan_shift_tb.sv
SCAN_DIR     ?= $(CHECK_DIR)/scan
SCAN_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(SCAN_DIR)/2_place.v)
SCAN_ORDER   ?= $(if $(wildcard $(FINAL_NETLIST)),$(SCAN_CHAINS),$(PLACED_SCAN_CHAINS))

$(SCAN_DIR)/2_place.v: FORCE
	$(call need_files,$(PLACED_DEF))
	@mkdir -p $(@D)
	DEF_FILE=$(PLACED_DEF) VERILOG_FILE=$@ $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  scripts/def_to_verilog.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# The chain file is read as it stands: listed as a prerequisite, it would start the tree stage again.
$(SCAN_DIR)/scan_chains.svh: scripts/scan_chain_header.py FORCE
	$(call need_files,$(SCAN_ORDER))
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chain_header.py $(SCAN_ORDER) $@

scan-sim: cell-models $(SCAN_DIR)/scan_chains.svh $(SCAN_NETLIST)
	@echo "scan shift on $(SCAN_NETLIST)"
	$(call bench_check,scan_shift_tb,$(SCAN_NETLIST) $(MACRO_MODELS) $(SCAN_TB),$(SCAN_DIR)/shift.log,SCAN SHIFT PASS)

# The placed netlist with the placement's order, which a failed route leaves to check.
scan-sim-placed:
	@$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(CHECK_DIR)/scan_placed \
	  SCAN_NETLIST=$(CHECK_DIR)/scan_placed/2_place.v SCAN_ORDER=$(PLACED_SCAN_CHAINS)

scan-sim-placed-bad:
	@$(MAKE) --no-print-directory scan-sim-bad SCAN_DIR=$(CHECK_DIR)/scan_placed \
	  SCAN_NETLIST=$(CHECK_DIR)/scan_placed/2_place.v SCAN_ORDER=$(PLACED_SCAN_CHAINS)

scan-sim-bad: cell-models $(SCAN_DIR)/scan_chains.svh $(SCAN_NETLIST)
	$(PYTHON) tests/cases/scan_swapped/generate.py --netlist $(SCAN_NETLIST) --chains $(SCAN_ORDER) \
	  --out $(SCAN_DIR)/swapped.v
	$(call bench_refuses,scan_shift_tb,$(SCAN_DIR)/swapped.v $(MACRO_MODELS) $(SCAN_TB),$(SCAN_DIR)/swapped.log,SCAN SHIFT FAIL)

# CLOCK TREE
# One timer session in the router for each mode and corner.
CLOCK_DIR     ?= $(CHECK_DIR)/clock
CLOCK_LIMITS  ?= scripts/clock_limits.tcl
CLOCK_RUNS    := $(foreach mode,func capture,$(foreach corner,SS FF TT,$(mode)_$(corner)))
CLOCK_ENV      = CLOCK_LIMITS=$(CLOCK_LIMITS) CLOCK_NETLIST=$(FINAL_NETLIST) CLOCK_SPEF=$(FINAL_SPEF) FLOW_HOME=$(FLOW_HOME) $(NAMES_ENV)

$(CLOCK_DIR)/%.log: FORCE
	@mkdir -p $(@D)
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	$(CLOCK_ENV) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(PNR) -no_init -exit -threads 1 \
	  scripts/clock_tree_check.tcl > $@.new 2>&1; echo "exit $$?" >> $@.new; mv $@.new $@

CLOCK_LOGS := $(foreach run,$(CLOCK_RUNS),$(CLOCK_DIR)/$(run).log)

clock-check:
	$(call need_files,$(FINAL_NETLIST) $(FINAL_SPEF))
	@$(MAKE) --no-print-directory $(CLOCK_LOGS)
	@grep -h -m1 '^mode ' $(firstword $(CLOCK_LOGS))
	@grep -hE '^(func|capture) ' $(CLOCK_LOGS)
	@grep -h 'limits:' $(CLOCK_LOGS) | sort -u
	@! grep -L 'CLOCK CHECK PASS' $(CLOCK_LOGS) | grep . || { echo "clock check failed"; exit 1; }

# Insertion of the latest and earliest sink split into controller, trunk and fan-out, then segment by segment
# (trunk, root buffer, tree levels, clock gate, gated levels, SRAM buffer, leaf), with the SRAM pins' advance.
CLOCK_SPLIT_DIR  ?= $(CHECK_DIR)/clock_split
CLOCK_SPLIT_RUNS ?= func_SS capture_SS func_FF capture_FF
CLOCK_SPLIT_LOGS  = $(foreach run,$(CLOCK_SPLIT_RUNS),$(CLOCK_SPLIT_DIR)/$(run).log)

$(CLOCK_SPLIT_DIR)/%.log: FORCE
	@mkdir -p $(@D)
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	CLOCK_NETLIST=$(FINAL_NETLIST) CLOCK_SPEF=$(FINAL_SPEF) FLOW_HOME=$(FLOW_HOME) $(NAMES_ENV) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	  $(PNR) -no_init -exit -threads 1 scripts/clock_split.tcl > $@.new 2>&1; echo "exit $$?" >> $@.new; mv $@.new $@

# SCAN ENDS
# Distance from each test port to its chain's first and last flop on the final layout.
.PHONY: scan-ends
scan-ends:
	$(call need_files,$(FINAL_DEF) $(SCAN_CHAINS))
	$(PYTHON) scripts/scan_ends.py --def $(FINAL_DEF) --chains $(SCAN_CHAINS)

clock-split:
	$(call need_files,$(FINAL_NETLIST) $(FINAL_SPEF))
	@$(MAKE) --no-print-directory $(CLOCK_SPLIT_LOGS)
	@! grep -L 'CLOCK SPLIT DONE' $(CLOCK_SPLIT_LOGS) | grep . || \
	  { grep -h -e 'clock split:' -e 'CLOCK SPLIT FAIL' $(CLOCK_SPLIT_LOGS); echo "clock split failed"; exit 1; }
	@grep -h -m1 '^mode ' $(firstword $(CLOCK_SPLIT_LOGS))
	@grep -hE '^(func|capture) ' $(CLOCK_SPLIT_LOGS)
	@grep -h -m1 '^segment mode' $(firstword $(CLOCK_SPLIT_LOGS))
	@grep -hE '^segment (func|capture) ' $(CLOCK_SPLIT_LOGS)
	@grep -h '^sram' $(CLOCK_SPLIT_LOGS)

# The bad input is the final SPEF without the nets of the dsp_clk tree, which reads cleanly but leaves the
# tree's wires unannotated.
CLOCK_SPLIT_BAD := $(CHECK_DIR)/clock_split_unannotated
clock-split-bad:
	$(call need_files,$(FINAL_NETLIST) $(FINAL_SPEF))
	@mkdir -p $(CLOCK_SPLIT_BAD)
	$(PYTHON) tests/cases/clock_split_unannotated/generate.py --spef $(FINAL_SPEF) --out $(CLOCK_SPLIT_BAD)/5_final.spef
	$(MAKE) --no-print-directory clock-split FINAL_SPEF=$(CLOCK_SPLIT_BAD)/5_final.spef CLOCK_SPLIT_DIR=$(CLOCK_SPLIT_BAD) \
	  CLOCK_SPLIT_RUNS=func_SS; test $$? -ne 0 && grep -q 'no parasitics on the net' $(CLOCK_SPLIT_BAD)/func_SS.log \
	  && echo "refused as it must be"

# Three bad inputs: limits below the measured figures, one engine register clocked from the pin, and a spare
# flop wired into a data path with its clock still tied.
clock-check-bad:
	$(call need_files,$(FINAL_NETLIST))
	$(MAKE) --no-print-directory clock-check CLOCK_LIMITS=tests/cases/clock_tight/limits.tcl \
	  CLOCK_DIR=$(CHECK_DIR)/clock_tight CLOCK_RUNS=capture_SS; test $$? -ne 0 && echo "refused as it must be"
	@mkdir -p $(CHECK_DIR)/clock_detached
	$(PYTHON) tests/cases/clock_detached/generate.py --netlist $(FINAL_NETLIST) --prefix=$(BLOCK_PREFIX) \
	  --out $(CHECK_DIR)/clock_detached/5_final.v
	$(MAKE) --no-print-directory clock-check FINAL_NETLIST=$(CHECK_DIR)/clock_detached/5_final.v \
	  CLOCK_DIR=$(CHECK_DIR)/clock_detached CLOCK_RUNS=func_SS; test $$? -ne 0 && echo "refused as it must be"
	@mkdir -p $(CHECK_DIR)/clock_spare
	$(SPARE_WIRED) flop --input $(FINAL_NETLIST) --top $(BLOCK_TOP) --out $(CHECK_DIR)/clock_spare/5_final.v
	$(MAKE) --no-print-directory clock-check FINAL_NETLIST=$(CHECK_DIR)/clock_spare/5_final.v \
	  CLOCK_DIR=$(CHECK_DIR)/clock_spare CLOCK_RUNS=func_SS; test $$? -ne 0 \
	  && grep -q 'sinks have no clock arrival: .*spare_g' $(CHECK_DIR)/clock_spare/func_SS.log && echo "refused as it must be"

# CLOCK-GATING SLACK
# Worst setup and hold at the block clock gates' enable pins, for each mode and corner. A report, not a
# check: sign-off times these pins with every other endpoint.
GATING_DIR_SLACK := $(CHECK_DIR)/gating_slack
GATING_RUNS      := $(foreach mode,func shift capture,$(foreach corner,SS FF,$(mode)_$(corner)))

.PHONY: gating-slack
gating-slack:
	$(call need_files,$(FINAL_NETLIST) $(FINAL_SPEF))
	@mkdir -p $(GATING_DIR_SLACK)
	@for run in $(GATING_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  GATING_MODE=$$mode GATING_CORNER=$$corner GATING_NETLIST=$(FINAL_NETLIST) GATING_SPEF=$(FINAL_SPEF) \
	    FLOW_HOME=$(FLOW_HOME) $(NAMES_ENV) $(PNR) -no_init -exit -threads 1 scripts/gating_slack.tcl \
	    > $(GATING_DIR_SLACK)/$$run.log 2>&1; \
	  grep -q 'GATING SLACK DONE' $(GATING_DIR_SLACK)/$$run.log || { tail -5 $(GATING_DIR_SLACK)/$$run.log; exit 1; }; \
	  grep '^gating ' $(GATING_DIR_SLACK)/$$run.log; \
	done

# The same report at every grade of the block, each in a folder of its own.
.PHONY: gating-slack-grades
gating-slack-grades:
	@failed=""; \
	for grade in $(BLOCK_GRADES); do \
	  if $(MAKE) --no-print-directory gating-slack DSP_GRADE=$$grade GATING_DIR_SLACK=$(CHECK_DIR)/gating_slack_$$grade; then \
	    grep -h -m1 '^dsp_clk period' $(CHECK_DIR)/gating_slack_$$grade/$(firstword $(GATING_RUNS)).log | sed "s/^/grade $$grade: /"; \
	  else \
	    failed="$$failed $$grade"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "gating slack failed at grade$$failed"; exit 1; }

# LAYOUT TARGETS
VT_SHARE_LIMIT := 28
# Release 1.0's count of hold buffers.
HOLD_BUFFER_LIMIT := 2088

targets-check:
	$(call need_files,$(FINAL_DEF) $(FLOORPLAN_DEF))
	$(PYTHON) scripts/check_vt_share.py --def $(FINAL_DEF) --limit $(VT_SHARE_LIMIT)
	$(PYTHON) scripts/check_hold_count.py --def $(FINAL_DEF) --limit $(HOLD_BUFFER_LIMIT)
	$(FLOORPLAN_CHECK) --floorplan $(FLOORPLAN_DEF) --placed $(FINAL_DEF)

targets-check-bad:
	$(call need_files,$(FINAL_DEF) $(FLOORPLAN_DEF))
	@mkdir -p $(CHECK_DIR)/targets
	$(PYTHON) tests/cases/vt_heavy/generate.py --def $(FINAL_DEF) --out $(CHECK_DIR)/targets/vt_heavy.def
	$(PYTHON) scripts/check_vt_share.py --def $(CHECK_DIR)/targets/vt_heavy.def --limit $(VT_SHARE_LIMIT); test $$? -eq 1 && echo "refused as it must be"
	$(PYTHON) tests/cases/hold_heavy/generate.py --def $(FINAL_DEF) --out $(CHECK_DIR)/targets/hold_heavy.def
	$(PYTHON) scripts/check_hold_count.py --def $(CHECK_DIR)/targets/hold_heavy.def --limit $(HOLD_BUFFER_LIMIT); test $$? -eq 1 && echo "refused as it must be"
	$(SPARE_WIRED) flop --input $(FINAL_DEF) --out $(CHECK_DIR)/targets/spare_flop.def
	$(FLOORPLAN_CHECK) --floorplan $(FLOORPLAN_DEF) --placed $(CHECK_DIR)/targets/spare_flop.def; test $$? -eq 1 && echo "refused as it must be"
	$(PYTHON) tests/cases/utilization_bad/make_bad.py --platform $(PLATFORM_DIR) --settings flow/settings.tcl $(BLOCK_FILES) \
	  --floorplan $(FLOORPLAN_DEF) $(CHECK_DIR)/targets/utilization.def
	@$(FLOORPLAN_CHECK) --floorplan $(CHECK_DIR)/targets/utilization.def --placed $(FINAL_DEF) > $(CHECK_DIR)/targets/utilization.log; \
	  status=$$?; grep '^FAIL' $(CHECK_DIR)/targets/utilization.log; \
	  [ $$status -eq 1 ] && grep -q '^FAIL  start utilization' $(CHECK_DIR)/targets/utilization.log && echo "refused as it must be"

# A block with an instance prefix is given its own twin of the floorplan's bad DEF, so that its chains are
# refused for the domains they cross and not for a controller that the prefix hides.
ifneq ($(BLOCK_PREFIX),)
FLOORPLAN_BAD := $(CHECK_DIR)/floorplan_bad/placed.def
check-floorplan-bad: $(FLOORPLAN_BAD)
$(FLOORPLAN_BAD): tests/cases/floorplan_bad/make_bad.py
	@mkdir -p $(@D)
	$(PYTHON) $< $@ --top $(BLOCK_TOP) --prefix=$(BLOCK_PREFIX)
endif

# METAL REVISION CHECK
# Each bit of ID[15:8] must have its tie pair, a net from one of the two, and a way through logic to the
# register that captures the read word. The synthesized and placed netlists must carry the revision they were
# built for: METAL_REV when given, else the RTL's own default. The bad input has one bit's pair removed and
# its loads tied to the constant.
REV_CHECK_DIR := $(CHECK_DIR)/metal_rev
RTL_METAL_REV := $(shell sed -n 's/^`define LATEEN_METAL_REV  *\([0-9][0-9]*\) *$$/\1/p' rtl/lateen_dfe.sv)
REV_EXPECTED   = $(or $(METAL_REV),$(RTL_METAL_REV))
REV_CHECK      = $(PYTHON) scripts/check_metal_rev.py --top $(BLOCK_TOP) --prefix=$(BLOCK_PREFIX) \
  --lef '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef' $(foreach model,$(MACRO_MODELS),$(FLOW_HOME)/platforms/asap7/lef/$(basename $(notdir $(model))).lef)

.PHONY: rev-check rev-check-bad rev-check-final rev-check-final-bad rev-check-placed
rev-check:
	$(call need_files,$(SYNTH_NETLIST))
	@test -n "$(REV_EXPECTED)" || { echo "no LATEEN_METAL_REV default in rtl/lateen_dfe.sv"; exit 1; }
	$(REV_CHECK) --netlist $(SYNTH_NETLIST) --expect $(REV_EXPECTED)

rev-check-final:
	$(call need_files,$(FINAL_NETLIST))
	$(REV_CHECK) --netlist $(FINAL_NETLIST) $(if $(METAL_REV),--expect $(METAL_REV))

# The placed netlist, so that CI sees a pair that placement broke.
rev-check-placed: $(PLACED_NETLIST)
	@test -n "$(REV_EXPECTED)" || { echo "no LATEEN_METAL_REV default in rtl/lateen_dfe.sv"; exit 1; }
	$(REV_CHECK) --netlist $(PLACED_NETLIST) --expect $(REV_EXPECTED)

rev-check-bad rev-check-final-bad:
	$(call need_files,$(if $(filter rev-check-bad,$@),$(SYNTH_NETLIST),$(FINAL_NETLIST)))
	@mkdir -p $(REV_CHECK_DIR)
	$(PYTHON) tests/cases/rev_folded/generate.py --netlist $(if $(filter rev-check-bad,$@),$(SYNTH_NETLIST),$(FINAL_NETLIST)) \
	  --prefix=$(BLOCK_PREFIX) --out $(REV_CHECK_DIR)/$@.v
	$(REV_CHECK) --netlist $(REV_CHECK_DIR)/$@.v > $(REV_CHECK_DIR)/$@.log; status=$$?; cat $(REV_CHECK_DIR)/$@.log; \
	  [ $$status -eq 1 ] && grep -q '^bit 3: no tie cell' $(REV_CHECK_DIR)/$@.log && echo "refused as it must be"

# SPARE CELLS
# Every spare of the final layout and netlist is free (no output load, every input on its group's tie net) or
# used (logic like any other cell). A half-wired spare, a spare input on a rail or on another group's tie net,
# and a tie cell that drives anything but its group's spare inputs fail. The checks that leave spares out take
# the free ones from the same script.
SPARE_CHECK  = $(PYTHON) scripts/spares.py check --platform $(PLATFORM_DIR) --top $(BLOCK_TOP) --eco $(dir $(BLOCK_SETUP))eco.tcl
SPARE_WIRED  = $(PYTHON) tests/cases/spare_wired/generate.py --platform $(PLATFORM_DIR)
SPARE_BAD_DIR = $(CHECK_DIR)/spares_bad

.PHONY: spare-mix spare-check spare-check-bad equiv-spare-bad

# The mix, pitch and group count for the block's ECO file, from the placed netlist, which the spares never touch.
spare-mix:
	$(call need_files,$(PLACED_DEF))
	$(PYTHON) scripts/spare_mix.py --def $(PLACED_DEF) --platform $(PLATFORM_DIR) --settings flow/settings.tcl $(BLOCK_FILES)

spare-check:
	$(call need_files,$(FINAL_DEF) $(FINAL_NETLIST))
	$(SPARE_CHECK) --def $(FINAL_DEF) --netlist $(FINAL_NETLIST)

# Four bad layouts: a spare flop that drives logic with its clock still tied, a spare with one input on the
# next group's tie net, a data-path gate input on a tie net, and a whole group deleted.
spare-check-bad:
	$(call need_files,$(FINAL_DEF))
	@mkdir -p $(SPARE_BAD_DIR)
	@for mode in flop half tie drop; do \
	  $(SPARE_WIRED) $$mode --input $(FINAL_DEF) --out $(SPARE_BAD_DIR)/$$mode.def || exit 1; \
	  $(SPARE_CHECK) --def $(SPARE_BAD_DIR)/$$mode.def > $(SPARE_BAD_DIR)/$$mode.log; status=$$?; \
	  grep -E 'BAD|MIX|FAIL' $(SPARE_BAD_DIR)/$$mode.log; \
	  [ $$status -eq 1 ] && echo "$$mode: refused as it must be" || exit 1; \
	done

# A spare buffer in place of an inverter on the way to an output port is a used spare, which the spare check
# passes as logic. The equivalence check must then prove the difference. A spare NOR in place of a NAND
# between registers ended undecided after 17 minutes, since the checker then needs the reset to relate them.
equiv-spare-bad:
	$(call need_files,$(FINAL_NETLIST) $(SYNTH_NETLIST))
	@mkdir -p $(SPARE_BAD_DIR)
	$(SPARE_WIRED) buf --input $(FINAL_NETLIST) --top $(BLOCK_TOP) --out $(SPARE_BAD_DIR)/5_final.v
	$(SPARE_CHECK) --netlist $(SPARE_BAD_DIR)/5_final.v | grep -E '^  (used|BAD)|SPARE CHECK'
	$(call equiv_refused,$(SPARE_BAD_DIR)/equiv,$(SPARE_BAD_DIR)/5_final.v,$(SYNTH_DIR)/stages)
	@echo "refused as it must be"

# ALL OWN CHECKS
# Every check runs even when one before it fails.
OWN_CHECKS     := gating-test controller-sim controller-timed reset-x scan-sim scan-sim-placed clock-check targets-check sdc-exceptions \
  spare-check rev-check-final pin-map-check
OWN_CHECKS_BAD := $(addsuffix -bad,$(OWN_CHECKS))

own-checks own-checks-bad:
	@failed=""; \
	for check in $(if $(filter own-checks,$@),$(OWN_CHECKS),$(OWN_CHECKS_BAD)); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || echo "failed:$$failed"; \
	[ -z "$$failed" ]

clean-synth:
	rm -rf $(SYNTH_DIR)

# TIMED CONTROLLERS, VIEWS AND RELEASE REPORTS
include mk/controller_timed.mk
include mk/hold_trace.mk
include mk/hold_loss.mk
include mk/path_classes.mk
include mk/pin_map.mk
include mk/eco.mk
include mk/drc_windows.mk
include mk/cases.mk
include flow/reports.mk
