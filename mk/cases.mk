# CASE DATA
# Every bench case generator writes its files again, at three carriers and at four, and each file must equal
# the committed one byte for byte.
CASES_DIR       := $(BUILD_DIR)/cases
CASE_GENERATORS := tests/cases/generate.py tests/cases/restart.py tests/cases/fcw_write.py

.PHONY: cases-check cases-check-bad

# $(call cases_written,CARRIERS,DIR)
define cases_written
	@rm -rf $(2); mkdir -p $(2)
	@for generator in $(CASE_GENERATORS); do \
	  $(PYTHON) $$generator --carriers $(1) --out $(2) > /dev/null || exit 1; \
	done
endef

# $(call cases_compare,CARRIERS,DIR)
define cases_compare
	@committed=tests/cases; [ $(1) = 3 ] || committed=tests/cases/carriers$(1); \
	differ=""; count=0; \
	for file in $(2)/*.hex; do \
	  count=$$((count + 1)); \
	  cmp -s $$file $$committed/$$(basename $$file) || differ="$$differ $$(basename $$file)"; \
	done; \
	[ -z "$$differ" ] || { echo "$(1) carriers, differ from $$committed:$$differ"; exit 1; }; \
	echo "$(1) carriers: $$count files as committed in $$committed"
endef

cases-check:
	$(call cases_written,3,$(CASES_DIR)/n3)
	$(call cases_compare,3,$(CASES_DIR)/n3)
	$(call cases_written,4,$(CASES_DIR)/n4)
	$(call cases_compare,4,$(CASES_DIR)/n4)

# One written file gets an extra sample, and the compare must then fail.
cases-check-bad:
	$(call cases_written,3,$(CASES_DIR)/bad)
	@echo 00000000 >> $(CASES_DIR)/bad/fcw_write_expect.hex
	@$(MAKE) --no-print-directory cases-compare-bad >/dev/null 2>&1; \
	  test $$? -ne 0 && echo "refused as it must be"

.PHONY: cases-compare-bad
cases-compare-bad:
	$(call cases_compare,3,$(CASES_DIR)/bad)
