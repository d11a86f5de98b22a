# DRC WINDOW COVERAGE
# Sign-off runs the DRC deck on a sample of the die's windows. For a metal-only ECO, every window that holds a
# rerouted net must have been checked by at least one draw (signoff run ... --only drc --seed N --out DIR).
# DRC_WINDOWS_DRAWS lists the draws as LABEL=FOLDER, each FOLDER being the drc folder of one run.
DRC_WINDOWS_DIR   ?= $(CHECK_DIR)/drc_windows
DRC_WINDOWS_DEF   ?= $(ECO_DIR)/5_final.def
DRC_WINDOWS_NETS  ?= $(DRC_WINDOWS_DIR)/rerouted_nets.txt
DRC_WINDOWS_DRAWS ?=
DRC_WINDOWS       = $(PYTHON) scripts/drc_windows.py --def $(DRC_WINDOWS_DEF) --nets $(DRC_WINDOWS_NETS)

.PHONY: drc-windows drc-windows-bad

# Nets the ECO removed have no wires left to check, so only the rerouted and new ones are listed.
$(DRC_WINDOWS_DIR)/rerouted_nets.txt: $(ECO_DIR)/changed_nets.txt
	@mkdir -p $(@D)
	awk '$$2 != "removed" {print $$1}' $< > $@

drc-windows: $(DRC_WINDOWS_NETS)
	$(call need_files,$(DRC_WINDOWS_DEF))
	@test -n '$(DRC_WINDOWS_DRAWS)' || { echo "DRC_WINDOWS_DRAWS is empty"; exit 1; }
	@mkdir -p $(DRC_WINDOWS_DIR)
	$(DRC_WINDOWS) $(foreach draw,$(DRC_WINDOWS_DRAWS),--draw $(draw)) > $(DRC_WINDOWS_DIR)/coverage.txt; \
	  status=$$?; cat $(DRC_WINDOWS_DIR)/coverage.txt; exit $$status

# The first draw with its windows on rerouted nets taken out must leave exactly those windows unchecked
# (exit 1). An empty draw folder and a net that the DEF lacks must be refused (exit 2).
DRC_WINDOWS_BAD   = $(DRC_WINDOWS_DIR)/bad
DRC_WINDOWS_FIRST = $(firstword $(DRC_WINDOWS_DRAWS))
DRC_WINDOWS_LABEL = $(firstword $(subst =, ,$(DRC_WINDOWS_FIRST)))
DRC_WINDOWS_FROM  = $(patsubst $(DRC_WINDOWS_LABEL)=%,%,$(DRC_WINDOWS_FIRST))

drc-windows-bad: $(DRC_WINDOWS_NETS)
	$(call need_files,$(DRC_WINDOWS_DEF))
	@test -n '$(DRC_WINDOWS_DRAWS)' || { echo "DRC_WINDOWS_DRAWS is empty"; exit 1; }
	@rm -rf $(DRC_WINDOWS_BAD)
	@mkdir -p $(DRC_WINDOWS_BAD)/short $(DRC_WINDOWS_BAD)/empty
	$(DRC_WINDOWS) --draw $(DRC_WINDOWS_FIRST) > $(DRC_WINDOWS_BAD)/first.txt; \
	  status=$$?; [ $$status -le 1 ] || { cat $(DRC_WINDOWS_BAD)/first.txt; exit 1; }
	@grep -o '$(DRC_WINDOWS_LABEL):window[0-9]*' $(DRC_WINDOWS_BAD)/first.txt | sed 's/.*://' | sort -u \
	  > $(DRC_WINDOWS_BAD)/dropped.txt
	@for file in $(abspath $(DRC_WINDOWS_FROM))/*; do \
	  grep -qx "$$(basename $$file | sed 's/\..*//')" $(DRC_WINDOWS_BAD)/dropped.txt || ln -s $$file $(DRC_WINDOWS_BAD)/short/; \
	done
	@echo "dropped from $(DRC_WINDOWS_LABEL): $$(tr '\n' ' ' < $(DRC_WINDOWS_BAD)/dropped.txt)"
	$(DRC_WINDOWS) --draw short=$(DRC_WINDOWS_BAD)/short > $(DRC_WINDOWS_BAD)/short.txt; status=$$?; \
	  cat $(DRC_WINDOWS_BAD)/short.txt; echo "exit $$status"; \
	  touched=$$(sed -n 's/^nets .*touched windows \([0-9]*\),.*/\1/p' $(DRC_WINDOWS_BAD)/short.txt); \
	  named=$$(sed -n 's/^unchecked: //p' $(DRC_WINDOWS_BAD)/short.txt | wc -w); \
	  [ $$status -eq 1 ] && [ -n "$$touched" ] && [ "$$named" -eq "$$touched" ] || exit 1
	@echo "refused as it must be: every touched window named unchecked"
	$(DRC_WINDOWS) --draw empty=$(DRC_WINDOWS_BAD)/empty; status=$$?; echo "exit $$status"; [ $$status -eq 2 ]
	@echo "refused as it must be: a draw with no windows"
	@{ cat $(DRC_WINDOWS_NETS); echo no_such_net; } > $(DRC_WINDOWS_BAD)/nets.txt
	$(PYTHON) scripts/drc_windows.py --def $(DRC_WINDOWS_DEF) --nets $(DRC_WINDOWS_BAD)/nets.txt \
	  --draw $(DRC_WINDOWS_FIRST); status=$$?; echo "exit $$status"; [ $$status -eq 2 ]
	@echo "refused as it must be: a net that the DEF lacks"
