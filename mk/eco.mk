# HOLD ON THE INSERTED LINKS
# At FF in shift, on the layout of a metal-only ECO: into each spare flop that the patch inserts into a chain
# (its SI), and into the SI that its QN now drives.
ECO_LINK_HOLD_DIR ?= $(ECO_DIR)/checks
ECO_INSERTED   = $(shell awk '$$1 == "chain_insert" {print $$2}' $(ECO_PATCH))
ECO_INSERTED_Q = $(shell awk 'NR == FNR {if ($$1 == "chain_insert") spare[$$2] = 1; next} \
  $$1 == "connect" && $$3 == "QN" && spare[$$2] {print $$4}' $(ECO_PATCH) $(ECO_PATCH))

.PHONY: eco-link-hold
eco-link-hold:
	@test -n "$(ECO_PATCH)" || { echo "ECO_PATCH is not set"; exit 1; }
	$(call need_files,$(ECO_PATCH) $(ECO_DIR)/5_final.v $(ECO_DIR)/5_final.spef)
	@test -n '$(ECO_INSERTED)' || { echo "the patch inserts no flop"; exit 1; }
	@$(MAKE) --no-print-directory hold-endpoint HOLD_MODE=shift HOLD_ENDPOINTS='$(addsuffix /SI,$(ECO_INSERTED))' \
	  HOLD_ENDPOINT_NETS='$(ECO_INSERTED_Q)' FINAL_NETLIST=$(ECO_DIR)/5_final.v FINAL_SPEF=$(ECO_DIR)/5_final.spef \
	  CHECK_DIR=$(ECO_LINK_HOLD_DIR)
