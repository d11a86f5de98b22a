# HOLD MARGIN LOSS
# Hold slack at FF of every near endpoint on the final layout under three wire models: the placement estimate
# (tree-stage repair), global routes drawn again without the detailed wires (route-stage repair) and the
# extracted SPEF. hold_loss.py gives the loss of each model by class, from which the margins are set. With
# HOLD_LOSS_SIGNOFF naming a whole sign-off run's folder on the same layout, each model is also compared with
# sign-off's own hold slacks at FF.
HOLD_LOSS_SIGNOFF ?=
HOLD_LOSS_ODB   ?= $(FINAL_ODB)
HOLD_LOSS_SPEF  ?= $(FINAL_SPEF)
HOLD_LOSS_DIR   ?= $(CHECK_DIR)/hold_loss
HOLD_LOSS_LIMIT := 100

.PHONY: hold-loss hold-loss-bad

$(HOLD_LOSS_DIR)/loss.tsv: FORCE
	$(call need_files,$(HOLD_LOSS_ODB) $(HOLD_LOSS_SPEF))
	@mkdir -p $(@D)
	@rm -f $@
	$(FLOW_ENV) HOLD_LOSS_ODB=$(abspath $(HOLD_LOSS_ODB)) HOLD_LOSS_SPEF=$(abspath $(HOLD_LOSS_SPEF)) \
	  HOLD_LOSS_LIMIT=$(HOLD_LOSS_LIMIT) HOLD_LOSS_OUT=$(abspath $@).new \
	  $(PNR) -threads $(THREADS) -no_init -exit scripts/hold_loss.tcl > $(HOLD_LOSS_DIR)/loss.log 2>&1 \
	  || { tail -20 $(HOLD_LOSS_DIR)/loss.log; exit 1; }
	@grep '^hold loss:' $(HOLD_LOSS_DIR)/loss.log
	@mv $@.new $@

hold-loss: $(HOLD_LOSS_DIR)/loss.tsv
	$(PYTHON) scripts/hold_loss.py $< --limit $(HOLD_LOSS_LIMIT) $(if $(HOLD_LOSS_SIGNOFF),--signoff $(HOLD_LOSS_SIGNOFF)) \
	  > $(HOLD_LOSS_DIR)/loss.txt; status=$$?; cat $(HOLD_LOSS_DIR)/loss.txt; exit $$status

# The same table with one figure that is not a number must be refused, and so must a sign-off slack that is not
# a number, where a sign-off run is named.
HOLD_LOSS_BAD_SIGNOFF = $(HOLD_LOSS_DIR)/bad_signoff

hold-loss-bad:
	$(call need_files,$(HOLD_LOSS_DIR)/loss.tsv)
	awk -F'\t' -v OFS='\t' 'NR == 3 {$$6 = "12.3x"} {print}' $(HOLD_LOSS_DIR)/loss.tsv > $(HOLD_LOSS_DIR)/bad.tsv
	$(PYTHON) scripts/hold_loss.py $(HOLD_LOSS_DIR)/bad.tsv --limit $(HOLD_LOSS_LIMIT); status=$$?; \
	  echo "exit $$status"; [ $$status -eq 1 ] && echo "refused as it must be"
ifneq ($(HOLD_LOSS_SIGNOFF),)
	@for mode in func shift capture; do \
	  mkdir -p $(HOLD_LOSS_BAD_SIGNOFF)/timing/$$mode/FF; \
	  awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$3 == "hold" && !done {$$5 = "0.01x"; done = 1} {print}' \
	    $(HOLD_LOSS_SIGNOFF)/timing/$$mode/FF/sta.tsv > $(HOLD_LOSS_BAD_SIGNOFF)/timing/$$mode/FF/sta.tsv || exit 1; \
	done
	$(PYTHON) scripts/hold_loss.py $(HOLD_LOSS_DIR)/loss.tsv --limit $(HOLD_LOSS_LIMIT) --signoff $(HOLD_LOSS_BAD_SIGNOFF) \
	  > $(HOLD_LOSS_DIR)/bad_signoff.txt; status=$$?; tail -1 $(HOLD_LOSS_DIR)/bad_signoff.txt; \
	  echo "exit $$status"; [ $$status -eq 1 ] && echo "refused as it must be"
endif

# HOLD AT ONE ENDPOINT
# The worst hold path at FF into each pin of HOLD_ENDPOINTS, in one mode, in a session of that corner alone.
HOLD_MODE      ?= shift
HOLD_ENDPOINTS ?=
HOLD_ENDPOINT_NETS ?=

.PHONY: hold-endpoint
hold-endpoint:
	$(call need_files,$(FINAL_NETLIST) $(FINAL_SPEF))
	@test -n '$(HOLD_ENDPOINTS)' || { echo "HOLD_ENDPOINTS is empty"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	FLOW_HOME=$(FLOW_HOME) $(NAMES_ENV) HOLD_MODE=$(HOLD_MODE) HOLD_NETLIST=$(FINAL_NETLIST) \
	  HOLD_SPEF=$(FINAL_SPEF) HOLD_ENDPOINTS='$(HOLD_ENDPOINTS)' HOLD_ENDPOINT_NETS='$(HOLD_ENDPOINT_NETS)' $(PNR) -no_init -exit -threads $(THREADS) \
	  scripts/hold_endpoint.tcl > $(CHECK_DIR)/hold_endpoint.log 2>&1 || { tail -20 $(CHECK_DIR)/hold_endpoint.log; exit 1; }
	@grep '^hold endpoint:' $(CHECK_DIR)/hold_endpoint.log
