# FUNCTIONAL ECO
# Release 1.4's RTL, model and bench stay as they are, so that make rebuilds its layout byte for byte. The
# ECO's copies of them, with the diffs in eco/ applied, stand in ECO_SRC, and the revision-1 netlist is
# synthesized from that copy. The metal patch of the block is applied to the released final DEF.
ECO_NAME        := request_error
ECO_SRC         := $(BUILD_DIR)/eco/src
ECO_DIFFS       := eco/rtl.diff eco/model.diff eco/bench.diff
ECO_ORIGINALS   := $(sort $(wildcard rtl/*.sv rtl/dfe4/*.sv)) tb/lateen_dfe_tb.sv model/lateen_model.py
ECO_DESIGN_JSON := designs/$(BLOCK)_eco.json
ECO_METAL_PATCH := eco/$(BLOCK).patch
ECO_BUILD_DIR   := $(BUILD_DIR)/eco/$(ECO_NAME)
ECO_VIEWS_DIR   := $(ECO_BUILD_DIR)/views
ECO_CONFIG      := signoff/$(BLOCK)_eco.toml

# The checks, views and simulator runs of the ECO are those of the block, read from the ECO's folder at
# revision 1.
ECO_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN_JSON) METAL_REV=1 FLOW_DIR=$(ECO_BUILD_DIR) \
  CHECK_DIR=$(ECO_BUILD_DIR)/checks VIEWS_DIR=$(ECO_VIEWS_DIR) RELEASE_VIEWS_DIR=$(RELEASE_DIR)/eco/views

.PHONY: eco-src eco-synth eco eco-views eco-checks eco-signoff eco-release-views

# PATCHED COPIES
$(ECO_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO_ORIGINALS) $(ECO_DIFFS),eco sources)

# A diff that no longer applies exactly, without fuzz, stops the build.
$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $@
	for file in $(ECO_ORIGINALS); do mkdir -p $(ECO_SRC)/$$(dirname $$file) && cp $$file $(ECO_SRC)/$$file || exit 1; done
	for diff in $(ECO_DIFFS); do patch -p1 -F0 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$diff || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/applied

# The design description names the copy, so its file list is read only once the copy exists.
eco-synth: eco-src
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN_JSON) METAL_REV=1
