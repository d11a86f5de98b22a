# PIN MAP
# The LEF view against the block's pin map: die size, and every signal pin's layer and shape.
PIN_MAP     := $(dir $(BLOCK_SETUP))pins.tcl
PIN_MAP_BAD := $(CHECK_DIR)/pin_map_bad

.PHONY: pin-map-check pin-map-check-bad

pin-map-check:
	$(call need_files,$(VIEWS_DIR)/$(BLOCK_TOP).lef $(PIN_MAP))
	$(PYTHON) scripts/pin_map.py compare --lef $(VIEWS_DIR)/$(BLOCK_TOP).lef --map $(PIN_MAP)

# The bad LEF has the pin of conv_in_i[0] one M4 track higher. An edit that matches nothing leaves the copy
# good, and the target then fails.
pin-map-check-bad:
	$(call need_files,$(VIEWS_DIR)/$(BLOCK_TOP).lef $(PIN_MAP))
	@mkdir -p $(PIN_MAP_BAD)
	awk '/^  PIN conv_in_i\[0\]$$/ {pin = 1} pin && /^ *RECT / {$$3 += 0.144; $$5 += 0.144; pin = 0} {print}' \
	  $(VIEWS_DIR)/$(BLOCK_TOP).lef > $(PIN_MAP_BAD)/$(BLOCK_TOP).lef
	! cmp -s $(VIEWS_DIR)/$(BLOCK_TOP).lef $(PIN_MAP_BAD)/$(BLOCK_TOP).lef
	$(PYTHON) scripts/pin_map.py compare --lef $(PIN_MAP_BAD)/$(BLOCK_TOP).lef --map $(PIN_MAP); \
	  test $$? -eq 1 && echo "refused as it must be"
