# Block views and the hand-off folder

TOP_VIEW_DIR := $(TOP_DIR)/views
TOP_VIEWS := $(TOP_VIEW_DIR)/tsu.lef $(TOP_VIEW_DIR)/tsu_slow.lib $(TOP_VIEW_DIR)/tsu_fast.lib \
  $(TOP_VIEW_DIR)/tsu_typical.lib
HANDOFF_DIR := $(BUILD)/handoff

.PHONY: views-top handoff

views-top: $(TOP_VIEWS)

# Write the views of one corner
# Each corner runs in a separate session with the lane view of that corner.
# $(call top_view,CORNER,LANE_LIB)
define top_view
	@mkdir -p $(TOP_DIR)/logs $(TOP_VIEW_DIR)
	@echo "top: views at the $1 corner"
	@FLOW_ROOT=$(CURDIR)/flow RESULTS_DIR=$(CURDIR)/$(TOP_DIR) VIEWS_DIR=$(CURDIR)/$(TOP_VIEW_DIR) \
	  TOP_SDC=$(CURDIR)/$(TOP_SDC) VIEW_CORNER=$1 LANE_VIEW_LIB=$(CURDIR)/$2 VIEW_TOP=$(CURDIR)/$(TOP_ROUTED) \
	  $(PNR) flow/top/views.tcl > $(TOP_DIR)/logs/9_views_$1.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/9_views_$1.log; echo "top: views at the $1 corner failed"; exit 1; }
	@grep '^views:' $(TOP_DIR)/logs/9_views_$1.log
endef

# The released top holds the spared lane, so it takes the spared lane's views
$(TOP_VIEW_DIR)/tsu.lef $(TOP_VIEW_DIR)/tsu_slow.lib &: $(TOP_ROUTED).odb $(TOP_ROUTED).spef \
  $(LANE_SPARES_VIEW_DIR)/tsu_lane_slow.lib flow/top/views.tcl $(TOP_SDC)
	$(call top_view,slow,$(LANE_SPARES_VIEW_DIR)/tsu_lane_slow.lib)

$(TOP_VIEW_DIR)/tsu_fast.lib: $(TOP_ROUTED).odb $(TOP_ROUTED).spef $(LANE_SPARES_VIEW_DIR)/tsu_lane_fast.lib \
  flow/top/views.tcl $(TOP_SDC)
	$(call top_view,fast,$(LANE_SPARES_VIEW_DIR)/tsu_lane_fast.lib)

$(TOP_VIEW_DIR)/tsu_typical.lib: $(TOP_ROUTED).odb $(TOP_ROUTED).spef $(LANE_SPARES_VIEW_DIR)/tsu_lane_typical.lib \
  flow/top/views.tcl $(TOP_SDC)
	$(call top_view,typical,$(LANE_SPARES_VIEW_DIR)/tsu_lane_typical.lib)

# Collect the hand-off files
# Chip integration takes the GDS, LEF, Liberty, netlist, SPEF, DEF and SDC of the block and of
# the lane, the H-tree script, the tap-arrival table, the flat timing summary and each level's
# spare cells. The GDS files are the ones that sign-off reads. The tap table and the flat timing
# are measured again on the final databases.
handoff: $(ORDER_SOURCE)/applied $(TOP_VIEWS) $(LANE_SPARES_VIEWS) $(TOP_ROUTED_GDS) $(LANE_SPARES_GDS) \
  taps-top-routed flat-timing
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/tsu $(HANDOFF_DIR)/tsu_lane
	cp $(TOP_ROUTED_GDS) $(HANDOFF_DIR)/tsu/tsu.gds
	cp $(TOP_VIEWS) $(HANDOFF_DIR)/tsu/
	cp $(TOP_ROUTED).v $(HANDOFF_DIR)/tsu/tsu.v
	cp $(TOP_ROUTED).spef $(HANDOFF_DIR)/tsu/tsu.spef
	cp $(TOP_ROUTED).def $(HANDOFF_DIR)/tsu/tsu.def
	cp $(TOP_SDC) $(TOP_SHIFT_SDC) $(HANDOFF_DIR)/tsu/
	cp flow/top/htree.tcl $(HANDOFF_DIR)/tsu/
	mkdir -p $(HANDOFF_DIR)/tsu/rtl && cp $(ORDER_RTL_FILES) $(HANDOFF_DIR)/tsu/rtl/
	cp $(TOP_DIR)/reports/taps_routed.txt $(HANDOFF_DIR)/tsu/tap_arrivals.txt
	cp $(BUILD)/flat/flat_timing.txt $(BUILD)/flat/summary.tsv $(HANDOFF_DIR)/tsu/
	mv $(HANDOFF_DIR)/tsu/summary.tsv $(HANDOFF_DIR)/tsu/flat_timing.tsv
	cp $(LANE_SPARES_GDS) $(HANDOFF_DIR)/tsu_lane/tsu_lane.gds
	cp $(LANE_SPARES_VIEWS) $(HANDOFF_DIR)/tsu_lane/
	cp $(LANE_SPARES).v $(HANDOFF_DIR)/tsu_lane/tsu_lane.v
	cp $(LANE_SPARES).spef $(HANDOFF_DIR)/tsu_lane/tsu_lane.spef
	cp $(LANE_SPARES).def $(HANDOFF_DIR)/tsu_lane/tsu_lane.def
	cp $(LANE_SDC) $(LANE_SHIFT_SDC) $(HANDOFF_DIR)/tsu_lane/

	@echo "handoff: listing the spare cells of each level"
	@for level in tsu tsu_lane; do \
	  report=$$([ $$level = tsu ] && echo $(TOP_DIR) || echo $(LANE_DIR))/reports/spares.txt; \
	  { echo "# Spare cells of $$level: name, type, and lower-left corner in um"; cat $$report; } \
	    > $(HANDOFF_DIR)/$$level/spare_cells.txt || exit 1; \
	  echo "handoff: $$level holds $$(grep -vc '^#' $(HANDOFF_DIR)/$$level/spare_cells.txt) spare cells"; done

	@echo "handoff: listing the files with their checksums"
	@cd $(HANDOFF_DIR) && { echo "Hand-off of tsu from commit $$(git -C $(CURDIR) rev-parse --short=12 HEAD)$$(git -C $(CURDIR) status --porcelain --untracked-files=no | grep -q . && echo ' with local changes'), written by make handoff"; \
	  find tsu tsu_lane -type f | sort | xargs sha256sum; } > MANIFEST
	@echo "handoff: $(HANDOFF_DIR)"; cat $(HANDOFF_DIR)/MANIFEST
