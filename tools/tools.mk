# TOOL COMMANDS
SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# Version lines go into the stage hashes, so a tool update redoes its stages.
SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1 | head -1)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>&1 | head -1)
SIM_VERSION   := $(shell $(SIM) --version 2>&1 | head -1)

# SYNTHESIS
# $(call synth_run,OUT_DIR) writes OUT_DIR/TOP.v and OUT_DIR/stages, with the log beside them.
# An empty METAL_REV leaves the revision at the RTL's default.
SYNTH_METAL_REV = $(or $(METAL_REV),default)

define synth_run
	@mkdir -p $(1)
	$(SYNTH) tools/synth.tcl $(1) $(BLOCK_TOP) $(NUM_CARRIERS) $(SYNTH_METAL_REV) $(THREADS) $(RTL_FILES) > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack|metal revision)[ :]' $(1)/synth.log
endef

# EQUIVALENCE
# $(call equiv_run,WORK_DIR,NETLIST,STAGES_DIR)
define equiv_run
	tools/equiv.sh $(1) $(2) $(3) $(BLOCK_TOP) $(NUM_CARRIERS) $(SYNTH_METAL_REV) $(THREADS) $(RTL_FILES) > $(1).log 2>&1 \
	  || { tail -20 $(1).log; exit 1; }
	@grep Verdict $(1).log
endef

# $(call equiv_refused,WORK_DIR,NETLIST,STAGES_DIR) passes only when the checker proves a difference (exit 1).
# No answer (2) or a refused input (3 to 5) fails as well.
define equiv_refused
	tools/equiv.sh $(1) $(2) $(3) $(BLOCK_TOP) $(NUM_CARRIERS) $(SYNTH_METAL_REV) $(THREADS) $(RTL_FILES) > $(1).log 2>&1; status=$$?; \
	  grep Verdict $(1).log; echo "exit $$status"; [ $$status -eq 1 ]
endef

# UNIT EQUIVALENCE
# $(call equiv_unit_command,WORK_DIR,UNIT,RELEASE_FILES,NEW_FILES) is a single shell command for use inside a
# loop. It synthesizes the unit from both sets of files, proves each netlist against its own RTL, then the new
# netlist with test_se held low against the release netlist. It prints the module, the verdict and the
# seconds taken, and exits 0 when equivalent, 1 on a proven difference and 2 when no answer came within
# EQUIV_UNIT_BUDGET seconds. Any other status is a failed run.
EQUIV_UNIT_BUDGET  ?= 900
EQUIV_UNIT_THREADS ?= 4
equiv_unit_command = tools/equiv_unit.sh $(1) $(2) $(EQUIV_UNIT_THREADS) $(EQUIV_UNIT_BUDGET) $(3) -- $(4)

# LINT
# The linter knows no Liberty, so the kit cells that the RTL instantiates are declared from the kit's
# Verilog by their ports alone.
define lint_run
	@mkdir -p $(1)
	@for cell in $$(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[RLS]+\b' $(RTL_FILES) | sort -u); do \
	  awk -v cell="$$cell" '$$0 ~ "^module "cell" " {keep = 1} \
	    keep && ($$0 ~ /^module/ || $$0 ~ /^[ \t]*(input|output)/) {print} \
	    keep && /^endmodule/ {print; keep = 0}' $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*_RVT_*.v; \
	done > $(1)/kit_cells.v
	$(SYNTH) lint --top $(BLOCK_TOP) --rules chip --empty-blackboxes --ours $(1)/kit_cells.v \
	  $(foreach model,$(MACRO_MODELS),--ours $(model)) $(RTL_FILES)
endef

# SIMULATION
# $(call sim_run,TOP,FILES,SEED,PLUSARGS). The kit cells that the RTL instantiates come from the kit's
# own models, read as libraries. Each NAME=VALUE of SIM_DEFINES becomes a macro of every simulator run.
SIM_DEFINE_OPTIONS = $(foreach define,$(SIM_DEFINES),+define+$(define))
SIM_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

define sim_run
	$(SIM) sim --top $(1) --seed $(3) $(SIM_DEFINE_OPTIONS) $(foreach model,$(SIM_CELL_MODELS),-v $(model)) $(2) $(4)
endef

# PRESENCE
.PHONY: tools-check
tools-check:
	@for command in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$command > /dev/null || { echo "missing: $$command"; exit 1; }; \
	done

# GATE-LEVEL SIMULATION
# $(call sim_gate_run,TOP,FILES,OPTIONS). Netlists start from X with zero-delay cells: the kit's RVT models and
# empty physical cells, and their LVT and SLVT copies in CELL_MODEL_DIR, made by make_cell_models.py.
SIM_THREADS ?= $(THREADS)
SIM_GATE_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*_RVT_*.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v $(sort $(wildcard $(CELL_MODEL_DIR)/*.v))

define sim_gate_run
	$(SIM) sim --top $(1) --seed 1 --threads $(SIM_THREADS) -nospecify --timescale 1ps/1ps $(SIM_DEFINE_OPTIONS) \
	  $(foreach model,$(SIM_GATE_MODELS),-v $(model)) $(2) $(3)
endef

# CONTROLLER SYNTHESIS
# $(call synth_controller_run,NETLIST,TRIGGER_STAGES,SDC,RTL_FILES) synthesizes lateen_clock_controller alone,
# with the cell rules of the full block.
define synth_controller_run
	@mkdir -p $(dir $(1))
	$(SYNTH) tools/synth_controller.tcl $(1) $(2) $(3) $(THREADS) $(4) > $(basename $(1)).log 2>&1 \
	  || { tail -20 $(basename $(1)).log; exit 1; }
	@grep -E '^(cells|registers) ' $(basename $(1)).log
endef

# TIMED GATE-LEVEL SIMULATION
# $(call sim_timed_run,TOP,FILES,SCOPE,SDF,PICK,LOG,VIOLATIONS,OPTIONS) runs a netlist with the delays of SDF,
# PICK (min or max) of its triples, annotated under SCOPE, and leaves the exit status in the shell variable status.
# The kit's models set a precision of 10 ps, which would round every delay, so the time unit is overridden
# everywhere. Timing checks only report, and VIOLATIONS gets one line for each: time in fs, instance, check.
# A cell of the SDF that is not found, or a line that does not parse, fails the run.
define sim_timed_run
	$(SIM) sim --top $(1) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --timescale-override 1ps/1fs -sdf $(5):$(3)=$(4) -tchk_report $(7).report $(SIM_DEFINE_OPTIONS) \
	  $(foreach model,$(SIM_GATE_MODELS),-v $(model)) $(2) $(8) > $(6) 2>&1; status=$$?; \
	  { test -f $(7).report && awk -F'\t' 'NR > 1 {print $$1, $$2, $$4}' $(7).report > $(7); } || status=3; \
	  grep '^\[sdf\]' $(6) | grep -q '(0 not found.*parse errors 0' || { echo "SDF not fully annotated" >> $(6); status=3; }
endef
