# Top layout stages

TOP_DIR := $(BUILD)/tsu/layout
TOP_COMMON := flow/common/platform.tcl flow/top/settings.tcl
TOP_LAST_NETLIST := $(TOP_DIR)/5_place.v

# The routed top that the release signs off and hands over
# 13_order is the batch window (flow/eco_order.mk) placed on 12_version. Release 1.4 is VERSION
# (flow/eco_version.mk) made in metal on 11_spares, the spares (flow/spares.mk) on 10_status.
# Release 1.3 is the status-copy ECO (flow/eco_status.mk) on 9_errors, the ERRORS ECO of
# release 1.2 (flow/eco.mk), which starts from 8_final, the routed top of release 1.1.
TOP_ROUTED := $(TOP_DIR)/13_order
TOP_ROUTED_GDS := $(TOP_DIR)/order.gds
TOP_SIGNOFF := tsu_order
STATUS_ROUTED := $(TOP_DIR)/10_status
STATUS_SIGNOFF := tsu_status
ECO_DIR := $(BUILD)/eco/errors
ECO_SOURCE := $(ECO_DIR)/src
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
STATUS_DIR := $(BUILD)/eco/status
STATUS_SOURCE := $(STATUS_DIR)/src
STATUS_RTL_FILES := $(addprefix $(STATUS_SOURCE)/,$(RTL_FILES))

.PHONY: place-top congestion-top

place-top: $(TOP_DIR)/5_place.odb
congestion-top: $(TOP_DIR)/6_global_route.odb

# Run one top stage and show its progress lines
# $(call top_stage,SCRIPT,LOG)
define top_stage
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "top: $1"
	@FLOW_ROOT=$(CURDIR)/flow RESULTS_DIR=$(CURDIR)/$(TOP_DIR) REPORTS_DIR=$(CURDIR)/$(TOP_DIR)/reports \
	  TOP_NETLIST=$(CURDIR)/$(TOP_NETLIST) TOP_SDC=$(CURDIR)/$(TOP_SDC) \
	  LANE_LEF=$(CURDIR)/$(LANE_LEF) LANE_LIB=$(CURDIR)/$(LANE_LIBERTY) \
	  $(PNR) flow/top/$1.tcl > $(TOP_DIR)/logs/$2.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/$2.log; echo "top: $1 failed, see $(TOP_DIR)/logs/$2.log"; exit 1; }
	@grep -E '^(floorplan|scan swap|scan stitch|guides|power|place|congestion):' $(TOP_DIR)/logs/$2.log || true
endef

# Stamps
# Each stamp includes the stamp of the previous stage. A change in one stage then reruns all
# later stages.
$(TOP_DIR)/stamps/floorplan: $(TOP_NETLIST) $(LANE_LEF) $(LANE_LIBERTY) FORCE
	$(call stamp,$@,flow/top/floorplan.tcl $(TOP_COMMON) $(TOP_NETLIST) $(TOP_SDC) $(LANE_LEF) \
	  $(LANE_LIBERTY),$(TOOL_VERSIONS))
$(TOP_DIR)/stamps/scan_swap: $(TOP_DIR)/stamps/floorplan FORCE
	$(call stamp,$@,flow/top/scan_swap.tcl flow/scan/swap.tcl $(TOP_COMMON) $<,$(TOOL_VERSIONS))
$(TOP_DIR)/stamps/power: $(TOP_DIR)/stamps/scan_swap FORCE
	$(call stamp,$@,flow/top/power.tcl flow/top/strip.tcl $(TOP_COMMON) $<,$(TOOL_VERSIONS))
$(TOP_DIR)/stamps/place_initial: $(TOP_DIR)/stamps/power FORCE
	$(call stamp,$@,flow/top/place_initial.tcl flow/top/strip.tcl flow/scan/stitch.tcl $(TOP_COMMON) \
	  $(TOP_SDC) $<,$(TOOL_VERSIONS))
$(TOP_DIR)/stamps/place: $(TOP_DIR)/stamps/place_initial FORCE
	$(call stamp,$@,flow/top/place.tcl flow/top/strip.tcl $(TOP_COMMON) $(TOP_SDC) $<,$(TOOL_VERSIONS))
$(TOP_DIR)/stamps/congestion: $(TOP_DIR)/stamps/place FORCE
	$(call stamp,$@,flow/top/congestion.tcl $(TOP_COMMON) $(TOP_SDC) $<,$(TOOL_VERSIONS))

# Stages
$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(call top_stage,floorplan,1_floorplan)

$(TOP_DIR)/2_scan_swap.odb: $(TOP_DIR)/stamps/scan_swap $(TOP_DIR)/1_floorplan.odb
	$(call top_stage,scan_swap,2_scan_swap)

$(TOP_DIR)/3_power.odb: $(TOP_DIR)/stamps/power $(TOP_DIR)/2_scan_swap.odb
	$(call top_stage,power,3_power)

$(TOP_DIR)/4_stitch.odb: $(TOP_DIR)/stamps/place_initial $(TOP_DIR)/3_power.odb
	$(call top_stage,place_initial,4_stitch)

# The placed DEF and the flow netlist for equivalence come with the placed database.
$(TOP_DIR)/5_place.odb $(TOP_DIR)/5_place.def $(TOP_DIR)/5_place.v &: $(TOP_DIR)/stamps/place \
  $(TOP_DIR)/4_stitch.odb
	$(call top_stage,place,5_place)

$(TOP_DIR)/6_global_route.odb: $(TOP_DIR)/stamps/congestion $(TOP_DIR)/5_place.odb
	$(call top_stage,congestion,6_global_route)

# Check the placed top against floorplan and scan targets, then check that broken copies fail
.PHONY: check-floorplan-top
check-floorplan-top: $(TOP_DIR)/5_place.def $(LANE_LEF)
	python3 flow/check_floorplan.py --level top --def $< --lef $(LANE_LEF)
	python3 flow/check_floorplan.py --level top --def $< --lef $(LANE_LEF) --self-test

# Routing ECO of the finished top on sign-off parasitics
# TOP_ECO_PARASITICS is the folder holding SS.spef and FF.spef from a sign-off run.
TOP_ECO_PARASITICS ?= $(BUILD)/signoff/tsu/parasitics
TOP_ECO_SPEFS := $(TOP_ECO_PARASITICS)/SS.spef $(TOP_ECO_PARASITICS)/FF.spef
TOP_ECO_GDS := $(TOP_DIR)/8_1_eco.gds

.PHONY: eco-top check-eco-top

eco-top: $(TOP_ECO_GDS)

# Check that the ECO left a signed-off top as it was
# make signoff runs the ECO on the parasitics of the top's run. A top that passed has no
# violation for it to repair, so its DEF must come out unchanged.
check-eco-top: $(TOP_DIR)/8_1_eco.def $(TOP_DIR)/8_final.def
	@if cmp -s $(TOP_DIR)/8_final.def $(TOP_DIR)/8_1_eco.def; then \
	  echo "eco: the ECO left the routed top unchanged ($$(sha256sum < $(TOP_DIR)/8_final.def | cut -c1-16))"; \
	else echo "eco: the ECO changed the routed top, so the signed-off database is not the final one"; exit 1; fi

$(TOP_DIR)/stamps/eco: $(TOP_DIR)/stamps/finish $(TOP_ECO_SPEFS) FORCE
	$(call stamp,$@,flow/top/eco.tcl flow/scripts/merge_gds.py $(TOP_COMMON) $(TOP_SDC) $(TOP_ECO_SPEFS) $<,$(TOOL_VERSIONS))

$(TOP_DIR)/8_1_eco.odb $(TOP_DIR)/8_1_eco.def $(TOP_DIR)/8_1_eco.v $(TOP_DIR)/8_1_eco.spef $(TOP_ECO_GDS) &: \
  $(TOP_DIR)/stamps/eco $(TOP_DIR)/8_final.odb $(LANE_GDS)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "top: eco"
	@$(TOP_CLOCK_ENV) ECO_PARASITICS=$(abspath $(TOP_ECO_PARASITICS)) $(PNR) flow/top/eco.tcl \
	  > $(TOP_DIR)/logs/8_1_eco.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/8_1_eco.log; echo "top: eco failed, see $(TOP_DIR)/logs/8_1_eco.log"; exit 1; }
	@grep '^eco:' $(TOP_DIR)/logs/8_1_eco.log
	@$(PYTHON_EXE) flow/scripts/merge_gds.py --def $(TOP_DIR)/8_1_eco.def --tech $(LAYOUT_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(LANE_VIEW_DIR)/tsu_lane.lef) \
	  $(addprefix --gds ,$(CELL_GDS) $(LANE_GDS)) --blackbox 'fakeram*' --out $(TOP_ECO_GDS) \
	  > $(TOP_DIR)/logs/8_1_gds.log 2>&1 || \
	  { cat $(TOP_DIR)/logs/8_1_gds.log; echo "top: GDS merge of the ECO failed"; exit 1; }
	@grep '^merge:' $(TOP_DIR)/logs/8_1_gds.log
