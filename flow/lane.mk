# Lane layout stages

LANE_DIR := $(BUILD)/tsu_lane/layout
LANE_COMMON := flow/common/platform.tcl flow/lane/settings.tcl
LANE_LAST_NETLIST := $(LANE_DIR)/5_place.v
LANE_LEF := $(LANE_DIR)/tsu_lane.lef
LANE_LIBERTY := $(LANE_DIR)/tsu_lane_slow.lib
LANE_FAST_LIBERTY := $(LANE_DIR)/tsu_lane_fast.lib
LANE_TYPICAL_LIBERTY := $(LANE_DIR)/tsu_lane_typical.lib

.PHONY: place-lane abstract-lane check-floorplan-lane

place-lane: $(LANE_DIR)/5_place.odb
abstract-lane: $(LANE_LEF) $(LANE_LIBERTY) $(LANE_FAST_LIBERTY) $(LANE_TYPICAL_LIBERTY)

# Run one lane stage and show its progress lines
# $(call lane_stage,SCRIPT,LOG,SETTINGS)
define lane_stage
	@test -n "$(PNR)" || { echo "lane: PNR, the place-and-route command, is not set"; exit 1; }
	@mkdir -p $(LANE_DIR)/logs $(LANE_DIR)/reports
	@echo "lane: $1"
	@FLOW_ROOT=$(CURDIR)/flow RESULTS_DIR=$(CURDIR)/$(LANE_DIR) REPORTS_DIR=$(CURDIR)/$(LANE_DIR)/reports \
	  LANE_NETLIST=$(CURDIR)/$(LANE_NETLIST) LANE_SDC=$(CURDIR)/$(LANE_SDC) $3 \
	  $(PNR) flow/lane/$1.tcl > $(LANE_DIR)/logs/$2.log 2>&1 || \
	  { tail -20 $(LANE_DIR)/logs/$2.log; echo "lane: $1 failed, see $(LANE_DIR)/logs/$2.log"; exit 1; }
	@grep -E '^(floorplan|scan swap|scan stitch|place|cts|route|finish|views):' $(LANE_DIR)/logs/$2.log || true
endef

# Stamps
# Each stamp includes the stamp of the previous stage. A change in one stage then reruns all
# later stages.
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

# Views for the top, one corner per session
$(LANE_LEF) $(LANE_LIBERTY) &: $(LANE_DIR)/stamps/abstract $(LANE_DIR)/5_place.odb
	$(call lane_stage,abstract,6_abstract_slow,VIEW_CORNER=slow)

$(LANE_FAST_LIBERTY): $(LANE_DIR)/stamps/abstract $(LANE_DIR)/5_place.odb
	$(call lane_stage,abstract,6_abstract_fast,VIEW_CORNER=fast)

$(LANE_TYPICAL_LIBERTY): $(LANE_DIR)/stamps/abstract $(LANE_DIR)/5_place.odb
	$(call lane_stage,abstract,6_abstract_typical,VIEW_CORNER=typical)

# Check the placed lane against floorplan and scan targets, then check that broken copies fail
check-floorplan-lane: $(LANE_DIR)/5_place.def
	python3 flow/check_floorplan.py --level lane --def $<
	python3 flow/check_floorplan.py --level lane --def $< --self-test

# Clock tree, routing, finish and views
PYTHON_EXE ?= python3
LANE_GDS := $(LANE_DIR)/final.gds
LANE_VIEW_DIR := $(LANE_DIR)/views
LANE_VIEWS_FINAL := $(LANE_VIEW_DIR)/tsu_lane.lef $(foreach corner,slow fast typical,$(LANE_VIEW_DIR)/tsu_lane_$(corner).lib)
LANE_MEASURE_DIR := $(LANE_DIR)/measure
LANE_FIGURES := insertion skew lead hold-buffers slvt utilization

.PHONY: cts-lane route-lane finish-lane views-lane measure-lane measure-lane-self-test

cts-lane: $(LANE_DIR)/6_cts.odb
route-lane: $(LANE_DIR)/7_route.odb
finish-lane: $(LANE_GDS)
views-lane: $(LANE_VIEWS_FINAL)

$(LANE_DIR)/stamps/cts: $(LANE_DIR)/stamps/place FORCE
	$(call stamp,$@,flow/lane/cts.tcl flow/lane/sram_branch.tcl $(LANE_COMMON) $(LANE_SDC) $<,$(TOOL_VERSIONS))
$(LANE_DIR)/stamps/route: $(LANE_DIR)/stamps/cts FORCE
	$(call stamp,$@,flow/lane/route.tcl flow/lane/sram_branch.tcl $(LANE_COMMON) $(LANE_SDC) $<,$(TOOL_VERSIONS))
$(LANE_DIR)/stamps/finish: $(LANE_DIR)/stamps/route FORCE
	$(call stamp,$@,flow/lane/finish.tcl flow/scripts/merge_gds.py $(LANE_COMMON) $(LANE_SDC) $<,$(TOOL_VERSIONS))
$(LANE_DIR)/stamps/views: $(LANE_DIR)/stamps/finish FORCE
	$(call stamp,$@,flow/lane/views.tcl $(LANE_COMMON) $(LANE_SDC) $<,$(TOOL_VERSIONS))
$(LANE_DIR)/stamps/measure: $(LANE_DIR)/stamps/finish FORCE
	$(call stamp,$@,flow/scripts/lane_clock.tcl $(LANE_COMMON) $(LANE_SDC) $<,$(TOOL_VERSIONS))

$(LANE_DIR)/6_cts.odb: $(LANE_DIR)/stamps/cts $(LANE_DIR)/5_place.odb
	$(call lane_stage,cts,6_cts)

# The stage stops ahead of the detailed route where the global route overflows.
$(LANE_DIR)/7_route.odb: $(LANE_DIR)/stamps/route $(LANE_DIR)/6_cts.odb
	$(call lane_stage,route,7_route)

# The GDS keeps the cells as instances and the SRAMs, which have no layout, as empty boxes.
# The routed netlist, 8_final.v, is proved with make eq-lane LANE_LAST_NETLIST=$(LANE_DIR)/8_final.v.
LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(LANE_DIR)/8_final.odb $(LANE_DIR)/8_final.def $(LANE_DIR)/8_final.v $(LANE_DIR)/8_final.spef $(LANE_GDS) &: \
  $(LANE_DIR)/stamps/finish $(LANE_DIR)/7_route.odb
	$(call lane_stage,finish,8_final)
	@$(PYTHON_EXE) flow/scripts/merge_gds.py --def $(LANE_DIR)/8_final.def --tech $(LAYOUT_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  --blackbox 'fakeram*' --out $(LANE_GDS) > $(LANE_DIR)/logs/8_gds.log 2>&1 || \
	  { cat $(LANE_DIR)/logs/8_gds.log; echo "lane: GDS merge failed"; exit 1; }
	@grep '^merge:' $(LANE_DIR)/logs/8_gds.log

# Views of the routed lane, one corner per session
$(LANE_VIEW_DIR)/tsu_lane.lef $(LANE_VIEW_DIR)/tsu_lane_slow.lib &: $(LANE_DIR)/stamps/views $(LANE_DIR)/8_final.odb
	$(call lane_stage,views,9_views_slow,VIEW_CORNER=slow)

$(LANE_VIEW_DIR)/tsu_lane_fast.lib: $(LANE_DIR)/stamps/views $(LANE_DIR)/8_final.odb
	$(call lane_stage,views,9_views_fast,VIEW_CORNER=fast)

$(LANE_VIEW_DIR)/tsu_lane_typical.lib: $(LANE_DIR)/stamps/views $(LANE_DIR)/8_final.odb
	$(call lane_stage,views,9_views_typical,VIEW_CORNER=typical)

# Clock arrivals and cells of the routed lane at SS and FF
$(LANE_MEASURE_DIR)/arrivals.tsv $(LANE_MEASURE_DIR)/cells.tsv $(LANE_MEASURE_DIR)/floorplan.tsv &: $(LANE_DIR)/stamps/measure $(LANE_DIR)/8_final.odb
	@mkdir -p $(LANE_DIR)/logs
	@echo "lane: measure"
	@FLOW_ROOT=$(CURDIR)/flow LANE_DB=$(CURDIR)/$(LANE_DIR)/8_final.odb LANE_SPEF=$(CURDIR)/$(LANE_DIR)/8_final.spef \
	  LANE_SDC=$(CURDIR)/$(LANE_SDC) MEASURE_DIR=$(CURDIR)/$(LANE_MEASURE_DIR) \
	  $(PNR) flow/scripts/lane_clock.tcl > $(LANE_DIR)/logs/measure.log 2>&1 || \
	  { tail -20 $(LANE_DIR)/logs/measure.log; echo "lane: measure failed, see $(LANE_DIR)/logs/measure.log"; exit 1; }

# Measure the routed lane against its targets. All figures run, and any failure fails the target.
measure-lane: $(LANE_MEASURE_DIR)/arrivals.tsv
	@status=0; for figure in $(LANE_FIGURES); do \
	  python3 flow/scripts/lane_figures.py --measure $(LANE_MEASURE_DIR) $$figure || status=1; \
	done; exit $$status

# Check that each figure fails on a limit the lane cannot meet
LANE_FIGURES_TOO_TIGHT := insertion:--limit=100 skew:--limit=5 lead:--slow-min=70,--slow-max=80 \
  hold-buffers:--limit=1 slvt:--limit=0.1 utilization:--high=50
measure-lane-self-test: $(LANE_MEASURE_DIR)/arrivals.tsv
	@status=0; for case in $(LANE_FIGURES_TOO_TIGHT); do \
	  figure=$${case%%:*}; limits=$$(echo $${case#*:} | tr , ' '); \
	  if python3 flow/scripts/lane_figures.py --measure $(LANE_MEASURE_DIR) $$figure $$limits; then \
	    echo "self-test: $$figure passed with $$limits, which it must fail"; status=1; \
	  else echo "self-test: $$figure failed with $$limits, as it must"; fi; \
	done; exit $$status

# Routing ECO on the finished lane
# Sign-off reads this DEF and GDS. The views and the clock measurements still come from
# 8_final, which differs from the ECO only in the rerouted wires.
LANE_ECO_GDS := $(LANE_DIR)/8_1_eco.gds

.PHONY: eco-lane

eco-lane: $(LANE_ECO_GDS)

$(LANE_DIR)/stamps/eco: $(LANE_DIR)/stamps/finish FORCE
	$(call stamp,$@,flow/lane/eco.tcl flow/scripts/merge_gds.py $(LANE_COMMON) $(LANE_SDC) $<,$(TOOL_VERSIONS))

$(LANE_DIR)/8_1_eco.odb $(LANE_DIR)/8_1_eco.def $(LANE_DIR)/8_1_eco.v $(LANE_DIR)/8_1_eco.spef $(LANE_ECO_GDS) &: \
  $(LANE_DIR)/stamps/eco $(LANE_DIR)/8_final.odb
	$(call lane_stage,eco,8_1_eco)
	@grep '^eco:' $(LANE_DIR)/logs/8_1_eco.log
	@$(PYTHON_EXE) flow/scripts/merge_gds.py --def $(LANE_DIR)/8_1_eco.def --tech $(LAYOUT_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  --blackbox 'fakeram*' --out $(LANE_ECO_GDS) > $(LANE_DIR)/logs/8_1_gds.log 2>&1 || \
	  { cat $(LANE_DIR)/logs/8_1_gds.log; echo "lane: GDS merge of the ECO failed"; exit 1; }
	@grep '^merge:' $(LANE_DIR)/logs/8_1_gds.log
