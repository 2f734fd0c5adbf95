# Flat timing of the top with its lanes

FLAT_DIR := $(BUILD)/flat
FLAT_TOP_DIR ?= $(BUILD)/tsu/layout
FLAT_LANE_DIR ?= $(BUILD)/tsu_lane/layout

.PHONY: flat-timing

# Pick the netlists and parasitics
# The routed top is timed with its SPEF once it exists. Until then the placed or the
# synthesized top is timed without top parasitics.
FLAT_TOP_NETLIST ?= $(firstword $(wildcard $(FLAT_TOP_DIR)/13_order.v $(FLAT_TOP_DIR)/12_version.v $(FLAT_TOP_DIR)/10_status.v $(FLAT_TOP_DIR)/9_errors.v \
  $(FLAT_TOP_DIR)/8_final.v $(FLAT_TOP_DIR)/5_place.v) \
  $(TOP_NETLIST))
FLAT_TOP_SPEF ?= $(if $(filter %/13_order.v %/12_version.v %/11_spares.v %/10_status.v %/9_errors.v %/8_final.v,$(FLAT_TOP_NETLIST)),$(FLAT_TOP_NETLIST:.v=.spef))

# The spared top takes the spared lane
FLAT_LANE_STAGE ?= $(if $(filter %/13_order.v %/12_version.v %/11_spares.v,$(FLAT_TOP_NETLIST)),9_spares,8_final)
FLAT_LANE_NETLIST ?= $(FLAT_LANE_DIR)/$(FLAT_LANE_STAGE).v
FLAT_LANE_SPEF ?= $(FLAT_LANE_DIR)/$(FLAT_LANE_STAGE).spef

# Use one SPEF for both corners
# ASAP7 has one set of extraction rules. The same SPEF stands for max RC at SS and for min RC
# at FF.
FLAT_TOP_SPEF_SLOW ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_FAST ?= $(FLAT_TOP_SPEF)
FLAT_LANE_SPEF_SLOW ?= $(FLAT_LANE_SPEF)
FLAT_LANE_SPEF_FAST ?= $(FLAT_LANE_SPEF)

# Time one mode at one corner in a separate session and print its lines
# $(call flat_session,MODE,CORNER,SDC,LANE_SPEF,TOP_SPEF)
define flat_session
	@test -n "$(PNR)" || { echo "flat: PNR, the place-and-route command, is not set"; exit 1; }
	@mkdir -p $(FLAT_DIR)/logs
	@start=$$SECONDS; \
	FLOW_ROOT=$(CURDIR)/flow REPORTS_DIR=$(CURDIR)/$(FLAT_DIR)/$1_$2 FLAT_MODE=$1 FLAT_CORNER=$2 \
	  FLAT_SDC=$(abspath $3) TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) TOP_SPEF=$(abspath $5) \
	  LANE_NETLIST=$(abspath $(FLAT_LANE_NETLIST)) LANE_SPEF=$(abspath $4) \
	  $(PNR) flow/scripts/flat_timing.tcl > $(FLAT_DIR)/logs/$1_$2.log 2>&1 || \
	  { grep '^flat:' $(FLAT_DIR)/logs/$1_$2.log; tail -5 $(FLAT_DIR)/logs/$1_$2.log | grep -v '^flat:\|^generated-by'; \
	    echo "flat: $1 $2 failed, see $(FLAT_DIR)/logs/$1_$2.log"; exit 1; }; \
	grep '^flat:' $(FLAT_DIR)/logs/$1_$2.log; \
	echo "flat: $1 $2 took $$((SECONDS - start)) s"
endef

# Time both modes at SS and FF in turn
# The four sessions are judged together.
FLAT_COLUMNS := mode corner wns_ps tns_ps hold_ps spine_to_lane_setup_ps spine_to_lane_hold_ps \
  lane_to_spine_setup_ps lane_to_spine_hold_ps unannotated parasitics verdict
flat-timing:
	@rm -f $(FLAT_DIR)/summary.tsv $(FLAT_DIR)/flat_timing.txt $(FLAT_DIR)/*/summary.tsv $(FLAT_DIR)/*/groups.tsv
	$(call flat_session,func,slow,$(TOP_SDC),$(FLAT_LANE_SPEF_SLOW),$(FLAT_TOP_SPEF_SLOW))
	$(call flat_session,func,fast,$(TOP_SDC),$(FLAT_LANE_SPEF_FAST),$(FLAT_TOP_SPEF_FAST))
	$(call flat_session,shift,slow,$(TOP_SHIFT_SDC),$(FLAT_LANE_SPEF_SLOW),$(FLAT_TOP_SPEF_SLOW))
	$(call flat_session,shift,fast,$(TOP_SHIFT_SDC),$(FLAT_LANE_SPEF_FAST),$(FLAT_TOP_SPEF_FAST))
	@{ echo "$(FLAT_COLUMNS)" | tr ' ' '\t'; cat $(foreach session,func_slow func_fast shift_slow shift_fast,$(FLAT_DIR)/$(session)/summary.tsv); } \
	  > $(FLAT_DIR)/summary.tsv
	@column -t $(FLAT_DIR)/summary.tsv
	@python3 flow/scripts/flat_summary.py --flat $(FLAT_DIR) --output $(FLAT_DIR)/flat_timing.txt
	@if grep -q 'fail$$' $(FLAT_DIR)/summary.tsv; then echo "flat timing: FAIL"; exit 1; \
	elif grep -qw lanes $(FLAT_DIR)/summary.tsv; then \
	  echo "flat timing: PASS on a top without parasitics or clock tree, which is not final"; \
	else echo "flat timing: PASS"; fi
