# TIMED CONTROLLER CHECK
# The netlist and SPEF are copied first, since the layout may be rewritten during a run. Each corner's SDF is
# simulated at the dsp_clk period of every grade of the block.
CONTROLLER_TIMED_DIR     ?= $(CHECK_DIR)/controller_timed
CONTROLLER_TIMED_DOC     ?= $(DOC_DIR)/controller
CONTROLLER_TIMED_CORNERS ?= SS FF
CONTROLLER_TIMED_GRADES  ?= $(BLOCK_GRADES)
CONTROLLER_TIMED_THREADS ?= 2
CONTROLLER_TIMED_TB      := tests/controller_timed/controller_meter.sv tests/controller_timed/controller_timed_tb.sv
CONTROLLER_TIMED_LAYOUT   = $(CONTROLLER_TIMED_DIR)/layout

.PHONY: controller-timed controller-timed-corner controller-timed-bad controller-timed-doc

# The slow corner takes the larger value of each SDF triple, the fast corner the smaller.
controller_timed_pick = $(if $(filter FF,$(1)),min,max)

# $(call grade_period,GRADE) is the dsp_clk period in ps that the grade's constraints set.
grade_period = $(shell sed -n 's/^set dsp_clk_period  *\([0-9.]*\).*/\1/p' constraints/grade_$(1).sdc)

# $(call controller_timed_copy,DIR) copies the netlist and SPEF. The final stage writes the SPEF after the
# netlist, so a SPEF older than the netlist belongs to an earlier layout and is refused.
define controller_timed_copy
	$(call need_files,$(FINAL_NETLIST) $(FINAL_SPEF))
	@test ! $(FINAL_SPEF) -ot $(FINAL_NETLIST) || { echo "$(FINAL_SPEF) is older than $(FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(1)
	cp $(FINAL_NETLIST) $(1)/5_final.v
	cp $(FINAL_SPEF) $(1)/5_final.spef
endef

# $(call controller_timed_sdf,CORNER,NETLIST,SPEF,SDF) writes the SDF in a router session of its own corner.
define controller_timed_sdf
	@mkdir -p $(dir $(4))
	SDF_CORNER=$(1) SDF_NETLIST=$(2) SDF_SPEF=$(3) SDF_FILE=$(4) FLOW_HOME=$(FLOW_HOME) $(NAMES_ENV) \
	  $(PNR) -no_init -exit -threads $(CONTROLLER_TIMED_THREADS) scripts/write_sdf.tcl > $(basename $(4)).log 2>&1 \
	  || { grep -E 'SDF|rror|no parasitics' $(basename $(4)).log | tail -12; exit 1; }
endef

# $(call controller_timed_sim,CORNER,NETLIST,SDF,OUT_DIR) leaves passed=1 in the shell when the bench passed and
# no controller cell saw a timing violation. The first synchronizer stage is left out, because the trigger is
# asynchronous and may change in its window. The bench takes the dsp_clk period of CONTROLLER_TIMED_GRADE.
define controller_timed_sim
	@mkdir -p $(4)
	@test -n "$(CONTROLLER_TIMED_PERIOD)" || { echo "no dsp_clk period for grade $(CONTROLLER_TIMED_GRADE)"; exit 1; }
	$(call sim_timed_run,controller_timed_tb,$(MACRO_MODELS) $(2) $(CONTROLLER_TIMED_TB),controller_timed_tb.dut,$(3),$(call controller_timed_pick,$(1)),$(4)/sim.log,$(4)/violations.txt,+corner=$(1) +vcd=$(4)/controllers.vcd); \
	  grep -E '\.$(subst .,\.,$(BLOCK_PREFIX))u_ctrl_' $(4)/violations.txt | grep -v 'u_trigger_sync\.stage\[0\]' > $(4)/controller_violations.txt; \
	  grep -E 'FAIL|CONTROLLER TIMED|annotated' $(4)/sim.log | grep -v '^\[' | head -12; \
	  sed 's/^/timing violation: /' $(4)/controller_violations.txt | head -6; \
	  passed=0; [ $$status -eq 0 ] && grep -q 'CONTROLLER TIMED PASS' $(4)/sim.log && \
	  [ ! -s $(4)/controller_violations.txt ] && passed=1
endef

controller-timed: SIM_THREADS = $(CONTROLLER_TIMED_THREADS)
controller-timed:
	$(call controller_timed_copy,$(CONTROLLER_TIMED_LAYOUT))
	@failed=""; \
	for corner in $(CONTROLLER_TIMED_CORNERS); do \
	  $(MAKE) --no-print-directory controller-timed-corner CONTROLLER_TIMED_CORNER=$$corner || failed="$$failed $$corner"; \
	done; \
	[ -z "$$failed" ] || { echo "controller timed failed:$$failed"; exit 1; }

# One corner on the copied layout: its SDF, then the bench at each grade. Every grade runs even when one before
# it fails.
CONTROLLER_TIMED_CORNER ?= SS
CONTROLLER_TIMED_OUT     = $(CONTROLLER_TIMED_DIR)/$(CONTROLLER_TIMED_CORNER)

controller-timed-corner: SIM_THREADS = $(CONTROLLER_TIMED_THREADS)
controller-timed-corner:
	@echo "controller timed, $(CONTROLLER_TIMED_CORNER) corner"
	rm -rf $(CONTROLLER_TIMED_OUT)
	$(call controller_timed_sdf,$(CONTROLLER_TIMED_CORNER),$(CONTROLLER_TIMED_LAYOUT)/5_final.v,$(CONTROLLER_TIMED_LAYOUT)/5_final.spef,$(CONTROLLER_TIMED_OUT)/$(BLOCK_TOP).sdf)
	@failed=""; \
	for grade in $(CONTROLLER_TIMED_GRADES); do \
	  $(MAKE) --no-print-directory controller-timed-grade CONTROLLER_TIMED_GRADE=$$grade || failed="$$failed $$grade"; \
	done; \
	[ -z "$$failed" ] || { echo "controller timed failed at $(CONTROLLER_TIMED_CORNER), grade$$failed"; exit 1; }

# One grade at one corner: bench, pictures and the excerpt of the log.
CONTROLLER_TIMED_GRADE  ?= $(DSP_GRADE)
CONTROLLER_TIMED_PERIOD  = $(call grade_period,$(CONTROLLER_TIMED_GRADE))
CONTROLLER_TIMED_RUN     = $(CONTROLLER_TIMED_OUT)/$(CONTROLLER_TIMED_GRADE)

controller-timed-grade controller-timed-bad: SIM_DEFINES += DSP_PERIOD_PS=$(CONTROLLER_TIMED_PERIOD)

.PHONY: controller-timed-grade
controller-timed-grade: SIM_THREADS = $(CONTROLLER_TIMED_THREADS)
controller-timed-grade:
	@echo "controller timed, $(CONTROLLER_TIMED_CORNER) corner, grade $(CONTROLLER_TIMED_GRADE)"
	rm -rf $(CONTROLLER_TIMED_RUN)
	$(call controller_timed_sim,$(CONTROLLER_TIMED_CORNER),$(CONTROLLER_TIMED_LAYOUT)/5_final.v,$(CONTROLLER_TIMED_OUT)/$(BLOCK_TOP).sdf,$(CONTROLLER_TIMED_RUN)); \
	  [ $$passed -eq 1 ]
	$(PYTHON) scripts/waveform_picture.py --vcd $(CONTROLLER_TIMED_RUN)/controllers.vcd \
	  --corner $(CONTROLLER_TIMED_CORNER) --prefix=$(BLOCK_PREFIX) --out-dir $(CONTROLLER_TIMED_RUN)
	@{ echo "Generated by make controller-timed from the log of tests/controller_timed/controller_timed_tb.sv. Do not edit."; \
	  echo "netlist sha256 $$(sha256sum < $(CONTROLLER_TIMED_LAYOUT)/5_final.v | cut -c1-16)," \
	    "SPEF sha256 $$(sha256sum < $(CONTROLLER_TIMED_LAYOUT)/5_final.spef | cut -c1-16)," \
	    "SDF $(call controller_timed_pick,$(CONTROLLER_TIMED_CORNER)) of each triple"; \
	  sed -n '/^corner /,/CONTROLLER TIMED/p' $(CONTROLLER_TIMED_RUN)/sim.log; \
	} > $(CONTROLLER_TIMED_RUN)/controller_timed_$(CONTROLLER_TIMED_CORNER).txt

# Pictures and excerpts of the last run at the build grade, for the documents.
CONTROLLER_TIMED_RESULTS = $(foreach corner,$(CONTROLLER_TIMED_CORNERS),$(CONTROLLER_TIMED_DIR)/$(corner)/$(DSP_GRADE)/controller_timed_$(corner).txt \
  $(foreach key,a b m,$(CONTROLLER_TIMED_DIR)/$(corner)/$(DSP_GRADE)/controller_$(key)_$(corner).png))

controller-timed-doc:
	$(call need_files,$(CONTROLLER_TIMED_RESULTS))
	@mkdir -p $(CONTROLLER_TIMED_DOC)
	cp $(CONTROLLER_TIMED_RESULTS) $(CONTROLLER_TIMED_DOC)/

# BAD INPUTS
# Two must be refused at the slow corner and the build grade: controllers that load one pulse in place of two,
# and a combiner in controller A whose rising delay is 100 ps longer, which shortens every high phase after it.
CONTROLLER_TIMED_BAD = $(CONTROLLER_TIMED_DIR)/bad

controller-timed-bad: SIM_THREADS = $(CONTROLLER_TIMED_THREADS)
controller-timed-bad:
	rm -rf $(CONTROLLER_TIMED_BAD)
	$(call controller_timed_copy,$(CONTROLLER_TIMED_BAD))
	$(call controller_timed_sdf,SS,$(CONTROLLER_TIMED_BAD)/5_final.v,$(CONTROLLER_TIMED_BAD)/5_final.spef,$(CONTROLLER_TIMED_BAD)/$(BLOCK_TOP).sdf)
	$(PYTHON) tests/controller_timed/bad_inputs.py one-pulse --netlist $(CONTROLLER_TIMED_BAD)/5_final.v --prefix=$(BLOCK_PREFIX) \
	  --out $(CONTROLLER_TIMED_BAD)/one_pulse.v
	$(call controller_timed_sim,SS,$(CONTROLLER_TIMED_BAD)/one_pulse.v,$(CONTROLLER_TIMED_BAD)/$(BLOCK_TOP).sdf,$(CONTROLLER_TIMED_BAD)/one_pulse); \
	  [ $$passed -eq 0 ] && grep -q 'CONTROLLER TIMED FAIL' $(CONTROLLER_TIMED_BAD)/one_pulse/sim.log \
	  && echo "one pulse: refused as it must be"
	$(PYTHON) tests/controller_timed/bad_inputs.py slow-rise --sdf $(CONTROLLER_TIMED_BAD)/$(BLOCK_TOP).sdf \
	  --instance $(BLOCK_PREFIX)u_ctrl_dsp.u_combine.u_or --add 100 --out $(CONTROLLER_TIMED_BAD)/slow_rise.sdf
	$(call controller_timed_sim,SS,$(CONTROLLER_TIMED_BAD)/5_final.v,$(CONTROLLER_TIMED_BAD)/slow_rise.sdf,$(CONTROLLER_TIMED_BAD)/slow_rise); \
	  [ $$passed -eq 0 ] && grep -q 'CONTROLLER TIMED FAIL' $(CONTROLLER_TIMED_BAD)/slow_rise/sim.log \
	  && echo "slow rise: refused as it must be"
