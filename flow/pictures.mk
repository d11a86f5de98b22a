# PICTURES
# The pictures in the block's DOC_DIR are generated from the layout as it stands in FLOW_DIR and never start
# a layout stage. Each is drawn in PICTURE_DIR, with its log, and copied to DOC_DIR only when the drawing
# succeeded.
PICTURE_DIR   ?= $(BUILD_DIR)/pictures
PICTURE_WIDTH ?= 2000

CLOCK_PICTURES := $(DOC_DIR)/clock_dsp.png $(DOC_DIR)/clock_conv.png
PICTURES       := $(DOC_DIR)/layout.png $(CLOCK_PICTURES) $(DOC_DIR)/congestion.png $(DOC_DIR)/spares.png

# The GUI draws offscreen, with no display.
PICTURE_ENV = QT_QPA_PLATFORM=offscreen FLOW_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) $(BLOCK_ENV) PICTURE_WIDTH=$(PICTURE_WIDTH) \
  PICTURE_TARGET=$@ PICTURE_PNG=$(abspath $(PICTURE_DIR))/$(notdir $@)

# $(call draw_picture,SCRIPT,DEF,MORE_ENV)
define draw_picture
	@mkdir -p $(PICTURE_DIR) $(@D)
	$(PICTURE_ENV) PICTURE_DEF=$(abspath $(2)) $(3) $(OPENROAD) -threads $(THREADS) -no_init -exit $(1) \
	  > $(PICTURE_DIR)/$(basename $(notdir $@)).log 2>&1 || { tail -20 $(PICTURE_DIR)/$(basename $(notdir $@)).log; exit 1; }
	@grep '^picture:' $(PICTURE_DIR)/$(basename $(notdir $@)).log
	cp $(PICTURE_DIR)/$(notdir $@) $@
endef

.PHONY: pictures
pictures: $(PICTURES)

$(DOC_DIR)/layout.png: FORCE
	$(call need_files,$(FINAL_DEF))
	$(call draw_picture,flow/picture_layout.tcl,$(FINAL_DEF))

$(DOC_DIR)/spares.png: FORCE
	$(call need_files,$(FINAL_DEF))
	$(call draw_picture,flow/picture_spares.tcl,$(FINAL_DEF))

$(CLOCK_PICTURES): $(DOC_DIR)/clock_%.png: FORCE
	$(call need_files,$(FINAL_DEF))
	$(call draw_picture,flow/picture_clock.tcl,$(FINAL_DEF),PICTURE_DOMAIN=$*)

# CONGESTION
# The router repeats the routing stage's first global route on the clock tree stage's database and writes
# the use of every gcell. The picture fails when the totals differ from those in the routing stage's log,
# because it would then show another route.
$(PICTURE_DIR)/congestion.txt: FORCE
	$(call need_files,$(CTS_ODB) $(ROUTE_LOG))
	@mkdir -p $(PICTURE_DIR)
	cd $(PICTURE_DIR) && $(FLOW_ENV) PICTURE_CTS_ODB=$(abspath $(CTS_ODB)) PICTURE_CONGESTION=congestion.txt \
	  $(PNR) -threads $(THREADS) -no_init -exit -log congestion_route.log $(CURDIR)/flow/picture_congestion_route.tcl \
	  > /dev/null 2>&1 || { tail -20 congestion_route.log; rm -f congestion.txt; exit 1; }
	@grep -E '^congestion:' $(PICTURE_DIR)/congestion_route.log
	@picture=$$(grep -m1 '^Total ' $(PICTURE_DIR)/congestion_route.log); stage=$$(grep -m1 '^Total ' $(ROUTE_LOG)); \
	  echo "picture: $$picture"; echo "stage:   $$stage"; \
	  [ -n "$$stage" ] && [ "$$picture" = "$$stage" ] || { echo "the global route differs from the routing stage's"; rm -f $@; exit 1; }

# A gcell is a few pixels wide at this width, and a wider picture only grows the file.
$(DOC_DIR)/congestion.png: PICTURE_WIDTH = 1600
$(DOC_DIR)/congestion.png: $(PICTURE_DIR)/congestion.txt FORCE
	$(call need_files,$(CTS_DEF))
	$(call draw_picture,flow/picture_congestion.tcl,$(CTS_DEF),PICTURE_CONGESTION=$(abspath $<))
