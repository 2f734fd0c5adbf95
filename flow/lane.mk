# Lane layout stages

LANE_DIR := $(BUILD)/tsu_lane/layout
LANE_COMMON := flow/common/platform.tcl flow/lane/settings.tcl
LANE_LAST_NETLIST := $(LANE_DIR)/5_place.v
LANE_LEF := $(LANE_DIR)/tsu_lane.lef
LANE_LIBERTY := $(LANE_DIR)/tsu_lane_slow.lib
LANE_FAST_LIBERTY := $(LANE_DIR)/tsu_lane_fast.lib

.PHONY: place-lane abstract-lane check-floorplan-lane

place-lane: $(LANE_DIR)/5_place.odb
abstract-lane: $(LANE_LEF) $(LANE_LIBERTY) $(LANE_FAST_LIBERTY)

# Run one stage of the lane, then show its own progress lines
# $(call lane_stage,SCRIPT,LOG,SETTINGS)
define lane_stage
	@test -n "$(PNR)" || { echo "lane: PNR, the place-and-route command, is not set"; exit 1; }
	@mkdir -p $(LANE_DIR)/logs $(LANE_DIR)/reports
	@echo "lane: $1"
	@FLOW_ROOT=$(CURDIR)/flow RESULTS_DIR=$(CURDIR)/$(LANE_DIR) REPORTS_DIR=$(CURDIR)/$(LANE_DIR)/reports \
	  LANE_NETLIST=$(CURDIR)/$(LANE_NETLIST) LANE_SDC=$(CURDIR)/$(LANE_SDC) $3 \
	  $(PNR) flow/lane/$1.tcl > $(LANE_DIR)/logs/$2.log 2>&1 || \
	  { tail -20 $(LANE_DIR)/logs/$2.log; echo "lane: $1 failed, see $(LANE_DIR)/logs/$2.log"; exit 1; }
	@grep -E '^(floorplan|scan swap|scan stitch|place):' $(LANE_DIR)/logs/$2.log || true
endef

# Stamps
# Each stage's stamp holds the previous stage's, so a change anywhere reruns what follows it.
$(LANE_DIR)/stamps/floorplan: $(LANE_NETLIST) FORCE
	$(call stamp,$@,flow/lane/floorplan.tcl $(LANE_COMMON) $(LANE_NETLIST) $(LANE_SDC),$(TOOL_VERSIONS))
$(LANE_DIR)/stamps/scan_swap: $(LANE_DIR)/stamps/floorplan FORCE
	$(call stamp,$@,flow/lane/scan_swap.tcl flow/scan/swap.tcl $(LANE_COMMON) $<,$(TOOL_VERSIONS))
$(LANE_DIR)/stamps/power: $(LANE_DIR)/stamps/scan_swap FORCE
	$(call stamp,$@,flow/lane/power.tcl $(LANE_COMMON) $<,$(TOOL_VERSIONS))
$(LANE_DIR)/stamps/place_initial: $(LANE_DIR)/stamps/power FORCE
	$(call stamp,$@,flow/lane/place_initial.tcl flow/scan/stitch.tcl $(LANE_COMMON) $(LANE_SDC) $<,$(TOOL_VERSIONS))
$(LANE_DIR)/stamps/place: $(LANE_DIR)/stamps/place_initial FORCE
	$(call stamp,$@,flow/lane/place.tcl $(LANE_COMMON) $(LANE_SDC) $<,$(TOOL_VERSIONS))
$(LANE_DIR)/stamps/abstract: $(LANE_DIR)/stamps/place FORCE
	$(call stamp,$@,flow/lane/abstract.tcl $(LANE_COMMON) $(LANE_SDC) $<,$(TOOL_VERSIONS))

# Stages
$(LANE_DIR)/1_floorplan.odb: $(LANE_DIR)/stamps/floorplan
	$(call lane_stage,floorplan,1_floorplan)

$(LANE_DIR)/2_scan_swap.odb: $(LANE_DIR)/stamps/scan_swap $(LANE_DIR)/1_floorplan.odb
	$(call lane_stage,scan_swap,2_scan_swap)

$(LANE_DIR)/3_power.odb: $(LANE_DIR)/stamps/power $(LANE_DIR)/2_scan_swap.odb
	$(call lane_stage,power,3_power)

$(LANE_DIR)/4_stitch.odb: $(LANE_DIR)/stamps/place_initial $(LANE_DIR)/3_power.odb
	$(call lane_stage,place_initial,4_stitch)

# The placed DEF and the flow netlist for equivalence come with the placed database.
$(LANE_DIR)/5_place.odb $(LANE_DIR)/5_place.def $(LANE_DIR)/5_place.v &: $(LANE_DIR)/stamps/place $(LANE_DIR)/4_stitch.odb
	$(call lane_stage,place,5_place)

# Views for the top, one corner a session
$(LANE_LEF) $(LANE_LIBERTY) &: $(LANE_DIR)/stamps/abstract $(LANE_DIR)/5_place.odb
	$(call lane_stage,abstract,6_abstract_slow,VIEW_CORNER=slow)

$(LANE_FAST_LIBERTY): $(LANE_DIR)/stamps/abstract $(LANE_DIR)/5_place.odb
	$(call lane_stage,abstract,6_abstract_fast,VIEW_CORNER=fast)

# Hold the placed lane to its floorplan and scan targets, and see the check fail on broken copies
check-floorplan-lane: $(LANE_DIR)/5_place.def
	python3 flow/check_floorplan.py --level lane --def $<
	python3 flow/check_floorplan.py --level lane --def $< --self-test
