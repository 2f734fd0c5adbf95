# Top clock tree stages

TOP_CLOCK_SCRIPTS := flow/top/cts.tcl flow/top/htree.tcl flow/top/strip.tcl flow/scripts/tap_arrivals.tcl
TOP_CLOCK_VIEWS := $(LANE_VIEW_DIR)/tsu_lane_slow.lib $(LANE_VIEW_DIR)/tsu_lane_fast.lib
TOP_CLOCK_ENV = FLOW_ROOT=$(CURDIR)/flow RESULTS_DIR=$(CURDIR)/$(TOP_DIR) REPORTS_DIR=$(CURDIR)/$(TOP_DIR)/reports \
  TOP_SDC=$(CURDIR)/$(TOP_SDC) LANE_SLOW_LIB=$(CURDIR)/$(LANE_VIEW_DIR)/tsu_lane_slow.lib \
  LANE_FAST_LIB=$(CURDIR)/$(LANE_VIEW_DIR)/tsu_lane_fast.lib
TAP_LIMIT ?= 20
TAP_LIMIT_TOO_TIGHT := 1

.PHONY: cts-top taps-top taps-top-self-test

cts-top: $(TOP_DIR)/6_cts.odb

# Stamp the clock tree stage
# The stamp includes the place stamp. A change in any earlier stage then reruns the tree.
$(TOP_DIR)/stamps/cts: $(TOP_DIR)/stamps/place FORCE
	$(call stamp,$@,$(TOP_CLOCK_SCRIPTS) $(TOP_COMMON) $(TOP_SDC) $(TOP_CLOCK_VIEWS) $<,$(TOOL_VERSIONS))

# Build the H-tree and spine trees
# Timing is repaired at both corners, and the design is written with its tree.
$(TOP_DIR)/6_cts.odb $(TOP_DIR)/6_cts.def $(TOP_DIR)/6_cts.v &: $(TOP_DIR)/stamps/cts $(TOP_DIR)/5_place.odb \
  $(TOP_CLOCK_VIEWS)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "top: cts"
	@$(TOP_CLOCK_ENV) $(PNR) flow/top/cts.tcl > $(TOP_DIR)/logs/6_cts.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/6_cts.log; echo "top: cts failed, see $(TOP_DIR)/logs/6_cts.log"; exit 1; }
	@grep -E '^(htree|cts):' $(TOP_DIR)/logs/6_cts.log || true

# Check the tap arrivals
# Tap arrivals at SS and FF and the insertion and skew per tap are judged against the limits.
taps-top: $(TOP_DIR)/6_cts.odb
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@$(TOP_CLOCK_ENV) TAP_DB=$(CURDIR)/$< TAP_LIMIT=$(TAP_LIMIT) TAP_REPORT=$(CURDIR)/$(TOP_DIR)/reports/taps.txt \
	  $(PNR) flow/scripts/tap_arrivals.tcl > $(TOP_DIR)/logs/taps.log 2>&1; status=$$?; \
	  grep -E '^(taps|tap |u_|clock_|insertion|skew)' $(TOP_DIR)/logs/taps.log; exit $$status

# Test the tap check on a limit that no tree meets
# Only a FAIL verdict on the tap spread passes. A run that breaks for another reason fails.
taps-top-self-test: $(TOP_DIR)/6_cts.odb
	@$(TOP_CLOCK_ENV) TAP_DB=$(CURDIR)/$< TAP_LIMIT=$(TAP_LIMIT_TOO_TIGHT) \
	  $(PNR) flow/scripts/tap_arrivals.tcl > $(TOP_DIR)/logs/taps_self_test.log 2>&1; status=$$?; \
	  grep -E '^taps' $(TOP_DIR)/logs/taps_self_test.log; \
	  if [ $$status -ne 0 ] && grep -qE '^taps (SS|FF): .*limit $(TAP_LIMIT_TOO_TIGHT) ps: FAIL' \
	    $(TOP_DIR)/logs/taps_self_test.log; then \
	    echo "self-test: taps failed with a $(TAP_LIMIT_TOO_TIGHT) ps limit, as they must"; \
	  else echo "self-test: taps did not fail on their spread with a $(TAP_LIMIT_TOO_TIGHT) ps limit"; exit 1; fi

# Route and finish the top
TOP_GDS := $(TOP_DIR)/final.gds
TOP_FINAL := $(TOP_DIR)/8_final.odb $(TOP_DIR)/8_final.def $(TOP_DIR)/8_final.v $(TOP_DIR)/8_final.spef

.PHONY: route-top finish-top taps-top-routed

route-top: $(TOP_DIR)/7_route.odb
finish-top: $(TOP_GDS)

$(TOP_DIR)/stamps/route: $(TOP_DIR)/stamps/cts FORCE
	$(call stamp,$@,flow/top/route.tcl flow/top/strip.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_CLOCK_VIEWS) $<,$(TOOL_VERSIONS))
$(TOP_DIR)/stamps/finish: $(TOP_DIR)/stamps/route $(LANE_GDS) FORCE
	$(call stamp,$@,flow/top/finish.tcl flow/scripts/merge_gds.py $(TOP_COMMON) $(TOP_SDC) $(LANE_GDS) $<,$(TOOL_VERSIONS))

# Run one routing stage of the top and print its progress lines
# $(call top_route_stage,SCRIPT,LOG)
define top_route_stage
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "top: $1"
	@start=$$(date +%s); $(TOP_CLOCK_ENV) $(PNR) flow/top/$1.tcl > $(TOP_DIR)/logs/$2.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/$2.log; echo "top: $1 failed, see $(TOP_DIR)/logs/$2.log"; exit 1; }; \
	  echo "top: $1 took $$(( $$(date +%s) - start )) s"
	@grep -E '^($1):' $(TOP_DIR)/logs/$2.log || true
endef

# Route the top
# The stage stops before detailed routing if the global route overflows or timing is far off.
$(TOP_DIR)/7_route.odb $(TOP_DIR)/7_route.spef &: $(TOP_DIR)/stamps/route $(TOP_DIR)/6_cts.odb $(TOP_CLOCK_VIEWS)
	$(call top_route_stage,route,7_route)

# Finish the top and merge the GDS
# Cells come from the kit GDS and the lanes from the routed lane GDS. The SRAMs inside the
# lanes have no layout and stay empty boxes.
$(TOP_FINAL) $(TOP_GDS) &: $(TOP_DIR)/stamps/finish $(TOP_DIR)/7_route.odb $(LANE_GDS)
	$(call top_route_stage,finish,8_final)
	@$(PYTHON_EXE) flow/scripts/merge_gds.py --def $(TOP_DIR)/8_final.def --tech $(LAYOUT_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(LANE_VIEW_DIR)/tsu_lane.lef) \
	  $(addprefix --gds ,$(CELL_GDS) $(LANE_GDS)) --blackbox 'fakeram*' --out $(TOP_GDS) \
	  > $(TOP_DIR)/logs/8_gds.log 2>&1 || \
	  { cat $(TOP_DIR)/logs/8_gds.log; echo "top: GDS merge failed"; exit 1; }
	@grep '^merge:' $(TOP_DIR)/logs/8_gds.log

# Check the routed tap arrivals with extracted wires
taps-top-routed: $(TOP_ROUTED).odb $(TOP_ROUTED).spef
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@$(SPARES_CLOCK_ENV) TAP_DB=$(CURDIR)/$< TAP_SPEF=$(CURDIR)/$(TOP_ROUTED).spef TAP_LIMIT=$(TAP_LIMIT) \
	  TAP_REPORT=$(CURDIR)/$(TOP_DIR)/reports/taps_routed.txt \
	  $(PNR) flow/scripts/tap_arrivals.tcl > $(TOP_DIR)/logs/taps_routed.log 2>&1; status=$$?; \
	  grep -E '^(taps|tap |u_|clock_|insertion|skew)' $(TOP_DIR)/logs/taps_routed.log; exit $$status

# Check hold buffers and SLVT share
# Hold buffers are counted per tap. The SLVT share of the routed top is judged over the top cells only.
HOLD_LIMIT_TOO_TIGHT := 1
.PHONY: hold-top-routed hold-top-self-test
hold-top-routed: $(TOP_ROUTED).odb
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@$(SPARES_CLOCK_ENV) HOLD_DB=$(CURDIR)/$< $(PNR) flow/scripts/tap_hold.tcl > $(TOP_DIR)/logs/hold_routed.log 2>&1; \
	  status=$$?; grep -E '^(hold|tap |u_|clock_|other)' $(TOP_DIR)/logs/hold_routed.log | tee $(TOP_DIR)/reports/hold_routed.txt; \
	  exit $$status

# Test the hold-buffer and SLVT checks on limits that no layout meets
SLVT_LIMIT_TOO_TIGHT := 0.01
hold-top-self-test: $(TOP_ROUTED).odb
	@$(SPARES_CLOCK_ENV) HOLD_DB=$(CURDIR)/$< HOLD_LIMIT=$(HOLD_LIMIT_TOO_TIGHT) SLVT_LIMIT=$(SLVT_LIMIT_TOO_TIGHT) \
	  $(PNR) flow/scripts/tap_hold.tcl > $(TOP_DIR)/logs/hold_self_test.log 2>&1; status=$$?; \
	  grep -E '^hold' $(TOP_DIR)/logs/hold_self_test.log | grep -v '^hold: /'; \
	  if [ $$status -ne 0 ] && grep -qE '^hold buffers: .*limit under $(HOLD_LIMIT_TOO_TIGHT)%: FAIL' \
	    $(TOP_DIR)/logs/hold_self_test.log && grep -qE '^hold: SLVT .*limit $(SLVT_LIMIT_TOO_TIGHT)%: FAIL' \
	    $(TOP_DIR)/logs/hold_self_test.log; then \
	    echo "self-test: hold buffers and SLVT failed with limits of $(HOLD_LIMIT_TOO_TIGHT)% and $(SLVT_LIMIT_TOO_TIGHT)%, as they must"; \
	  else echo "self-test: hold buffers or SLVT did not fail on too tight a limit"; exit 1; fi
