# Project checks beside the sign-off command

ifndef SIM_FOURSTATE
include tools/sim.mk
endif

CHECKS_DIR := $(BUILD)/checks
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := rtl/models/fakeram7_64x256.sv rtl/models/fakeram_256x64.sv
MODEL_FILES := $(sort $(wildcard rtl/models/*.sv))
CHECK_SCRIPTS := flow/checks/netlist.py

.PHONY: checks check-scan-lane check-scan-top check-reset check-return-latency check-async-reset

checks: check-reset check-async-reset check-return-latency check-scan-lane check-scan-top

# Shift all chains of the last lane netlist, then a copy with one chain cut
check-scan-lane: $(LANE_LAST_NETLIST) flow/checks/scan_shift.py $(CHECK_SCRIPTS)
	python3 -B flow/checks/scan_shift.py --netlist $(LANE_LAST_NETLIST) --top tsu_lane \
	  --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS) --simulator '$(SIM_FOURSTATE)' \
	  --work $(CHECKS_DIR)/scan_lane
	python3 -B flow/checks/scan_shift.py --netlist $(LANE_LAST_NETLIST) --top tsu_lane \
	  --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS) --simulator '$(SIM_FOURSTATE)' \
	  --work $(CHECKS_DIR)/scan_lane --self-test

# Top chains 0 to 31 run through the lanes. The lane netlist is read for each lane.
check-scan-top: $(TOP_LAST_NETLIST) $(LANE_LAST_NETLIST) flow/checks/scan_shift.py $(CHECK_SCRIPTS)
	python3 -B flow/checks/scan_shift.py --netlist $(TOP_LAST_NETLIST) $(LANE_LAST_NETLIST) --top tsu \
	  --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS) --simulator '$(SIM_FOURSTATE)' \
	  --work $(CHECKS_DIR)/scan_top

# Check that no top control output is unknown after both resets, then repeat with one forced unknown
check-reset: $(RTL_FILES) $(MODEL_FILES) flow/checks/reset_check.py flow/checks/reset_tb.sv
	python3 -B flow/checks/reset_check.py --rtl $(RTL_FILES) $(MODEL_FILES) \
	  --simulator '$(SIM_FOURSTATE)' --work $(CHECKS_DIR)/reset
	python3 -B flow/checks/reset_check.py --rtl $(RTL_FILES) $(MODEL_FILES) \
	  --simulator '$(SIM_FOURSTATE)' --work $(CHECKS_DIR)/reset --self-test

# Reset pins reach only clear pins and synchronizer inputs, then a case with the old synchronizer is flagged
ASYNC_RESET_CASE := tests/cases/async_reset
check-async-reset: $(TOP_NETLIST) $(LANE_NETLIST) flow/checks/async_reset.py $(CHECK_SCRIPTS) \
  $(ASYNC_RESET_CASE)/old_sync.v $(ASYNC_RESET_CASE)/flagged.txt
	python3 -B flow/checks/async_reset.py --netlist $(TOP_NETLIST) $(LANE_NETLIST) --top tsu \
	  --reset rst_n rst_reg_n --liberty $(SLOW_LIBS) --macro-models $(MACRO_MODELS)
	python3 -B flow/checks/async_reset.py --netlist $(ASYNC_RESET_CASE)/old_sync.v --top reset_case \
	  --reset rst_n rst_reg_n --liberty $(SLOW_LIBS) --self-test $(ASYNC_RESET_CASE)/flagged.txt

# Count register stages from the read-data pins to each lane node buffer and compare
check-return-latency: $(TOP_NETLIST) $(LANE_NETLIST) flow/checks/return_latency.py $(CHECK_SCRIPTS)
	python3 -B flow/checks/return_latency.py --top-netlist $(TOP_NETLIST) --lane-netlist $(LANE_NETLIST) \
	  --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS)
	python3 -B flow/checks/return_latency.py --top-netlist $(TOP_NETLIST) --lane-netlist $(LANE_NETLIST) \
	  --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS) --self-test
