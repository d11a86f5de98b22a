# LAYOUT FLOW
FLOW_DIR     ?= $(BUILD_DIR)/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC     ?= constraints/flow.sdc
FLOW_HOME    ?= /opt/orfs/flow
THREADS      ?= 8
OPENROAD     ?= openroad
KLAYOUT      ?= klayout
PYTHON       ?= python3
FLOW_HOOKS   ?= tools/hooks
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7

# LAYOUT FILES
# What the checks, views, pictures and reports read. Each can be pointed elsewhere on its own.
FLOORPLAN_DEF ?= $(FLOW_DIR)/1_floorplan.def
PLACED_DEF    ?= $(FLOW_DIR)/2_place.def
CTS_ODB       ?= $(FLOW_DIR)/3_cts.odb
CTS_DEF       ?= $(FLOW_DIR)/3_cts.def
ROUTE_LOG     ?= $(FLOW_DIR)/4_route.log
FINAL_ODB     ?= $(FLOW_DIR)/5_final.odb
FINAL_DEF     ?= $(FLOW_DIR)/5_final.def
FINAL_GDS     ?= $(FLOW_DIR)/5_final.gds
FINAL_NETLIST ?= $(FLOW_DIR)/5_final.v
FINAL_SPEF    ?= $(FLOW_DIR)/5_final.spef
PLACED_SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_CHAINS   ?= $(FLOW_DIR)/scan_chains_final.txt

# The shared settings source every file of the block's own, so each counts for every stage.
BLOCK_FILES  := $(addprefix $(dir $(BLOCK_SETUP)),setup.tcl floorplan.tcl clock.tcl eco.tcl)
FLOW_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/names.tcl $(BLOCK_FILES)
# The flow SDC sources its neighbours, so all of them count as inputs.
FLOW_SDC_FILES = $(sort $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc))
FLOW_ENV = FLOW_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) $(BLOCK_ENV) FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
  FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_HOOKS=$(abspath $(FLOW_HOOKS)) KLAYOUT=$(KLAYOUT) THREADS=$(THREADS)

# Each stage is its own session, started in the build folder from the stage before.
# $(call run_stage,LOG,SCRIPT)
define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set"; exit 1; }
	cd $(FLOW_DIR) && $(FLOW_ENV) $(PNR) -threads $(THREADS) -no_init -exit -log $(1).log $(CURDIR)/$(2)
endef

# A constraint that matches nothing, an unconstrained endpoint or a clock-less register in the logs $(1)
# fails the stage. Its outputs $(2) are removed, so the next make runs it again.
STAGE_LOG_FAULTS := STA-0363|STA-0366|STA-0471|STA-0473|not found|does nothing|unconstrained endpoints|no clock|combinational loops
define stage_log_check
	@if grep -E '$(STAGE_LOG_FAULTS)' $(1); then \
	  rm -f $(2); echo "stage logs show the faults above"; exit 1; \
	fi
endef

# A stage's hash changes only when one of its inputs changes, so make reruns exactly the stages behind an edit.
define stage_hash
	@mkdir -p $(FLOW_DIR)
	@sha256sum $(1) | sed 's| .*/| |' > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

FLOORPLAN_INPUTS := $(FLOW_DIR)/grade.txt $(FLOW_NETLIST) $(FLOW_SDC_FILES) $(FLOW_SCRIPTS) $(wildcard $(dir $(BLOCK_SETUP))pins.tcl) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(wildcard $(FLOW_HOOKS)/floorplan_*.tcl)
PLACE_INPUTS     := $(FLOW_DIR)/1_floorplan.odb $(FLOW_SDC_FILES) $(FLOW_SCRIPTS) flow/place.tcl flow/scan.tcl $(wildcard $(FLOW_HOOKS)/place_*.tcl)
CTS_INPUTS       := $(FLOW_DIR)/2_place.odb $(FLOW_DIR)/scan_chains.txt $(FLOW_SDC_FILES) $(FLOW_SCRIPTS) flow/cts.tcl flow/spares.tcl flow/scan.tcl flow/scan_order.tcl $(wildcard $(FLOW_HOOKS)/cts_*.tcl $(FLOW_HOOKS)/hold_*.tcl)
ROUTE_INPUTS     := $(FLOW_DIR)/3_cts.odb $(FLOW_SDC_FILES) $(FLOW_SCRIPTS) flow/route.tcl $(wildcard $(FLOW_HOOKS)/route_*.tcl $(FLOW_HOOKS)/hold_*.tcl)
FINAL_INPUTS     := $(FLOW_DIR)/4_route.odb $(FLOW_SDC_FILES) $(FLOW_SCRIPTS) flow/final.tcl flow/gds_merge.py $(wildcard $(FLOW_HOOKS)/final_*.tcl)

# The build grade is an input of every stage through the floorplan, as a file that changes only with it.
$(FLOW_DIR)/grade.txt: FORCE
	@mkdir -p $(@D)
	@echo "DSP_GRADE=$(DSP_GRADE)" > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(FLOW_DIR)/floorplan.hash: $(FLOORPLAN_INPUTS) FORCE
	$(call stage_hash,$(FLOORPLAN_INPUTS))
$(FLOW_DIR)/place.hash: $(PLACE_INPUTS) FORCE
	$(call stage_hash,$(PLACE_INPUTS))
$(FLOW_DIR)/cts.hash: $(CTS_INPUTS) FORCE
	$(call stage_hash,$(CTS_INPUTS))
$(FLOW_DIR)/route.hash: $(ROUTE_INPUTS) FORCE
	$(call stage_hash,$(ROUTE_INPUTS))
$(FLOW_DIR)/final.hash: $(FINAL_INPUTS) FORCE
	$(call stage_hash,$(FINAL_INPUTS))

$(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/1_floorplan.def &: $(FLOW_DIR)/floorplan.hash
	$(call run_stage,1_floorplan,flow/floorplan.tcl)
$(FLOW_DIR)/2_place.odb $(FLOW_DIR)/2_place.def $(FLOW_DIR)/scan_chains.txt &: $(FLOW_DIR)/place.hash
	$(call run_stage,2_place,flow/place.tcl)
	$(call stage_log_check,$(FLOW_DIR)/1_floorplan.log $(FLOW_DIR)/2_place.log,$(FLOW_DIR)/2_place.odb $(FLOW_DIR)/2_place.def)
$(FLOW_DIR)/3_cts.odb $(FLOW_DIR)/3_cts.def $(FLOW_DIR)/scan_chains_final.txt &: $(FLOW_DIR)/cts.hash
	$(call run_stage,3_cts,flow/cts.tcl)
$(FLOW_DIR)/4_route.odb $(FLOW_DIR)/4_route.def &: $(FLOW_DIR)/route.hash
	$(call run_stage,4_route,flow/route.tcl)
$(FLOW_DIR)/5_final.odb $(FLOW_DIR)/5_final.def &: $(FLOW_DIR)/final.hash
	$(call run_stage,5_final,flow/final.tcl)

# PICTURES
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl flow/picture_setup.tcl
	cd $(FLOW_DIR) && QT_QPA_PLATFORM=offscreen $(FLOW_ENV) PICTURE_DEF=$*.def PICTURE_PNG=$*.png \
	  $(OPENROAD) -threads $(THREADS) -no_init -exit $(CURDIR)/flow/picture.tcl

# FLOORPLAN CHECK
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM_DIR) --settings flow/settings.tcl $(BLOCK_FILES)

.PHONY: floorplan place cts route final eco check-floorplan check-floorplan-bad check-place-bad FORCE
floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/2_place.odb $(FLOW_DIR)/2_place.png
cts: $(FLOW_DIR)/3_cts.odb
route: $(FLOW_DIR)/4_route.odb
final: $(FLOW_DIR)/5_final.odb $(FLOW_DIR)/5_final.png

check-floorplan: $(FLOW_DIR)/2_place.odb
	$(FLOORPLAN_CHECK) --floorplan $(FLOW_DIR)/1_floorplan.def --placed $(FLOW_DIR)/2_place.def

# The bad case must be refused with a failed check, not an unreadable input, so only exit status 1 passes here.
FLOORPLAN_BAD := tests/cases/floorplan_bad/placed.def
check-floorplan-bad:
	$(FLOORPLAN_CHECK) --floorplan $(FLOORPLAN_BAD) --placed $(FLOORPLAN_BAD); test $$? -eq 1

# The placement stage refuses a constraint that matches nothing. This target shows it, on a copy of the flow
# SDC with one such line, and passes only when the stage fails.
check-place-bad:
	! $(MAKE) --no-print-directory $(FLOW_DIR)_bad/2_place.odb FLOW_DIR=$(FLOW_DIR)_bad \
	  FLOW_SDC=tests/cases/flow_bad/unmatched.sdc

# ECO
# A repair round on the extracted final layout. It writes 4_eco.odb and 4_eco.def beside the routed stage.
FLOW_ECO_INPUT ?= 4_route.odb
eco: $(FLOW_DIR)/5_final.odb
	cd $(FLOW_DIR) && $(FLOW_ENV) FLOW_ECO_INPUT=$(FLOW_ECO_INPUT) \
	  $(PNR) -threads $(THREADS) -no_init -exit -log 4_eco.log $(CURDIR)/flow/eco.tcl

include flow/metal_eco.mk
include flow/views.mk
include flow/pictures.mk
