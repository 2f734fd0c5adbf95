# Functional ECO of release 1.3: a fresh status copy after a register reset

# The copy takes the release 1.2 patches and then its own, on the frozen RTL and bench.
# STATUS_DIR, STATUS_SOURCE and STATUS_RTL_FILES are set in flow/top.mk.
STATUS_PATCHES := $(ECO_PATCHES) eco/status/rtl.patch $(wildcard eco/status/tb.patch)
STATUS_SYNTH := $(STATUS_DIR)/synth
STATUS_NETLIST := $(STATUS_SYNTH)/tsu.v

.PHONY: eco-source-status synth-status

eco-source-status: $(STATUS_SOURCE)/applied
synth-status: $(STATUS_NETLIST)

# Copy the frozen sources and apply the patches in order
$(STATUS_DIR)/source.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(sort $(wildcard tb/*.sv)) $(STATUS_PATCHES),)

$(STATUS_SOURCE)/applied: $(STATUS_DIR)/source.sha
	@rm -rf $(STATUS_SOURCE)
	@mkdir -p $(STATUS_SOURCE)
	@cp -r rtl tb $(STATUS_SOURCE)/
	@for patch in $(STATUS_PATCHES); do \
	  patch -s -p1 -d $(STATUS_SOURCE) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "eco: applied $$patch"; done
	@touch $@

# Synthesize the changed RTL against the same lane views as the frozen top
$(STATUS_SYNTH)/inputs.sha: $(STATUS_SOURCE)/applied $(LANE_VIEWS) FORCE
	$(call stamp,$@,$(STATUS_RTL_FILES) $(TOP_SDC) $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEFS) $(WIRE_RC) \
	  $(LANE_VIEWS) $(SYNTH_SCRIPTS),$(SYNTH_WORDS))

$(STATUS_NETLIST): $(STATUS_SYNTH)/inputs.sha
	$(call synthesize,tsu,$(STATUS_SYNTH),$(TOP_SDC),,tsu_lane,$(filter %.lib,$(LANE_VIEWS)),$(filter %.lef,$(LANE_VIEWS)),1,$(STATUS_RTL_FILES))

# Bench of the status copy
STATUS_DESIGN := designs/tsu_status.json
STATUS_BENCH_DIR := $(STATUS_DIR)/bench
STATUS_BENCH := $(STATUS_BENCH_DIR)/obj/tsu_tb
STATUS_BENCH_FILES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(d["files"] + d["bench"]["files"]))' $(STATUS_DESIGN))
STATUS_MODEL_FILES := $(addprefix $(STATUS_SOURCE)/,$(wildcard rtl/models/*.sv))

.PHONY: status-bench status-bench-run

status-bench: $(STATUS_BENCH)

$(STATUS_SOURCE)/rtl/%.sv $(STATUS_SOURCE)/tb/%.sv: $(STATUS_SOURCE)/applied ;

# Build as the sign-off command does, at -O1. A fault patched into the copy after
# eco-source-status is newer than the bench, which is then built again.
$(STATUS_BENCH): $(STATUS_SOURCE)/applied $(STATUS_DESIGN) $(STATUS_MODEL_FILES) $(STATUS_BENCH_FILES)
	@mkdir -p $(STATUS_BENCH_DIR)
	@echo "status bench: building $@"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(STATUS_BENCH_DIR)/obj --top-module tsu_tb -o tsu_tb \
	  $(STATUS_MODEL_FILES) $(STATUS_BENCH_FILES) > $(STATUS_BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(STATUS_BENCH_DIR)/build.log; exit 1; }

# Run one test from the project's root. It passes only on exit 0 with BENCH PASS as the last
# line before the simulator's own report.
# $(call status_bench_run,TEST,PLUSARGS)
define status_bench_run
	@echo "status bench: +test=$1 started at $$(date +%T)"
	@start=$$(date +%s); \
	$(STATUS_BENCH) +verilator+seed+1 +test=$1 $2 +period_ns=$(ECO_BENCH_PERIOD_NS) 2>&1 | tee $(STATUS_BENCH_DIR)/$1.log; \
	code=$$?; \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $(STATUS_BENCH_DIR)/$1.log | tail -1); \
	echo "status bench: +test=$1 ended after $$(( $$(date +%s) - start )) s with exit $$code, last line: $$last"; \
	[ "$$code" -eq 0 ] && [ "$$last" = "BENCH PASS" ]
endef

# One named test of the status copy: make status-bench-run TEST=reg_reset
status-bench-run: $(STATUS_BENCH)
	$(call status_bench_run,$(TEST),$(PLUSARGS))

# Cones of the new flag, and the registers whose next state reads it
# The routed release 1.2 netlist is the reference, so that every old name is the database's.
STATUS_CONES := $(STATUS_DIR)/cones.tcl

$(STATUS_CONES): $(STATUS_NETLIST) $(TOP_DIR)/9_errors.v $(LANE_NETLIST) flow/scripts/eco_cones.py $(CHECK_SCRIPTS)
	python3 -B flow/scripts/eco_cones.py --frozen $(TOP_DIR)/9_errors.v --changed $(STATUS_NETLIST) \
	  --lane-netlist $(LANE_NETLIST) --kit-models $(KIT_MODELS) --prefix eco_status --out $@

# Apply the change to the routed top of release 1.2
STATUS_TOP := $(TOP_DIR)/10_status.odb $(TOP_DIR)/10_status.def $(TOP_DIR)/10_status.v $(TOP_DIR)/10_status.spef
STATUS_GDS := $(TOP_DIR)/status.gds

.PHONY: eco-status

eco-status: $(STATUS_GDS)

$(TOP_DIR)/stamps/eco_status: $(TOP_DIR)/stamps/eco_errors $(STATUS_CONES) FORCE
	$(call stamp,$@,flow/top/eco_status.tcl flow/top/eco_steps.tcl flow/scripts/merge_gds.py $(TOP_COMMON) $(TOP_SDC) \
	  $(STATUS_CONES) $<,$(TOOL_VERSIONS))

$(STATUS_TOP) $(STATUS_GDS) &: $(TOP_DIR)/stamps/eco_status $(TOP_DIR)/9_errors.odb $(LANE_GDS)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "top: eco status"
	@start=$$(date +%s); $(TOP_CLOCK_ENV) ECO_START=$(CURDIR)/$(TOP_DIR)/9_errors.odb ECO_CONES=$(CURDIR)/$(STATUS_CONES) \
	  $(PNR) flow/top/eco_status.tcl > $(TOP_DIR)/logs/10_status.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/10_status.log; echo "top: eco status failed, see $(TOP_DIR)/logs/10_status.log"; exit 1; }; \
	  echo "top: eco status took $$(( $$(date +%s) - start )) s"
	@grep '^eco status:' $(TOP_DIR)/logs/10_status.log
	@$(PYTHON_EXE) flow/scripts/merge_gds.py --def $(TOP_DIR)/10_status.def --tech $(LAYOUT_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(LANE_VIEW_DIR)/tsu_lane.lef) \
	  $(addprefix --gds ,$(CELL_GDS) $(LANE_GDS)) --blackbox 'fakeram*' --out $(STATUS_GDS) \
	  > $(TOP_DIR)/logs/10_gds.log 2>&1 || \
	  { cat $(TOP_DIR)/logs/10_gds.log; echo "top: GDS merge of the ECO failed"; exit 1; }
	@grep '^merge:' $(TOP_DIR)/logs/10_gds.log

# Check the ECO against the routed release 1.2 top
# Only new nets and nets whose connections changed may be routed again, and the power grid must
# stay. The check must fail on a start DEF with one net's wiring changed.
.PHONY: check-eco-status check-eco-status-self-test errors-unchanged eq-status eco-top-status check-eco-top-status

check-eco-status: $(ERRORS_ROUTED).def $(STATUS_ROUTED).def flow/scripts/eco_routes.py
	python3 -B flow/scripts/eco_routes.py --start $(ERRORS_ROUTED).def --result $(STATUS_ROUTED).def

check-eco-status-self-test: $(ERRORS_ROUTED).def $(STATUS_ROUTED).def flow/scripts/eco_routes.py \
  tests/cases/eco_routes/move_wire.py
	@mkdir -p $(STATUS_DIR)/self_test
	python3 -B tests/cases/eco_routes/move_wire.py --def $(ERRORS_ROUTED).def --out $(STATUS_DIR)/self_test/moved.def
	@status=0; python3 -B flow/scripts/eco_routes.py --start $(STATUS_DIR)/self_test/moved.def --result $(STATUS_ROUTED).def \
	  > $(STATUS_DIR)/self_test/routes.log 2>&1 || status=$$?; grep 'FAIL' $(STATUS_DIR)/self_test/routes.log | head -3; \
	  if [ $$status -eq 1 ] && grep -q 'kept its connections but changed its wiring' $(STATUS_DIR)/self_test/routes.log; then \
	    echo "self-test: eco routes failed on a moved wire, as it must"; \
	  else echo "self-test: eco routes did not fail on a moved wire"; exit 1; fi

# Show the start as release 1.2 built it
ERRORS_REFERENCE_MANIFEST := runs/release-1.2/MANIFEST
errors-unchanged: $(ERRORS_ROUTED).def
	@expected=$$(awk '$$2 == "tsu/tsu.def" {print $$1}' $(ERRORS_REFERENCE_MANIFEST)); \
	  actual=$$(sha256sum < $(ERRORS_ROUTED).def | cut -d' ' -f1); \
	  if [ -n "$$expected" ] && [ "$$expected" = "$$actual" ]; then \
	    echo "eco: 9_errors equals the release 1.2 top byte for byte ($${actual:0:16})"; \
	  else echo "eco: 9_errors is $${actual:0:16}, not release 1.2's $${expected:0:16}"; exit 1; fi

# Prove the ECO'd top equal to the RTL with both patches, with scan held off
$(STATUS_DIR)/eq/inputs.sha: $(STATUS_ROUTED).v $(STATUS_SOURCE)/applied FORCE
	$(call stamp,$@,$(STATUS_ROUTED).v $(STATUS_RTL_FILES) $(PROOF_SCRIPTS),$(TOOL_VERSIONS))

$(STATUS_DIR)/eq/equivalent: $(STATUS_DIR)/eq/inputs.sha
	$(call prove,tsu,$(@D),$(STATUS_ROUTED).v,$(STATUS_SYNTH)/stages,$(SLOW_LIBS),tsu_lane,scan_out,clk clk_reg,scan_en=0,,$(STATUS_RTL_FILES))

eq-status: $(STATUS_DIR)/eq/equivalent

# Run the routing ECO on the ECO'd top with its sign-off parasitics
# A clean ECO'd top must come out unchanged.
STATUS_ECO_PARASITICS ?= $(BUILD)/signoff/$(STATUS_SIGNOFF)/parasitics
eco-top-status: $(STATUS_ROUTED).odb $(STATUS_ECO_PARASITICS)/SS.spef $(STATUS_ECO_PARASITICS)/FF.spef
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "top: eco on $(notdir $(STATUS_ROUTED))"
	@$(TOP_CLOCK_ENV) ECO_FROM=10_status ECO_TO=10_1_eco ECO_PARASITICS=$(abspath $(STATUS_ECO_PARASITICS)) \
	  $(PNR) flow/top/eco.tcl > $(TOP_DIR)/logs/10_1_eco.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/10_1_eco.log; echo "top: eco failed, see $(TOP_DIR)/logs/10_1_eco.log"; exit 1; }
	@grep '^eco:' $(TOP_DIR)/logs/10_1_eco.log

check-eco-top-status: eco-top-status
	@if cmp -s $(STATUS_ROUTED).def $(TOP_DIR)/10_1_eco.def; then \
	  echo "eco: the ECO left the ECO'd top unchanged ($$(sha256sum < $(STATUS_ROUTED).def | cut -c1-16))"; \
	else echo "eco: the ECO changed the ECO'd top, so the signed-off database is not the final one"; exit 1; fi

# Shift every chain of the ECO'd top
.PHONY: checks-status check-scan-status check-reset-status check-async-reset-status check-return-latency-status picture-status
checks-status: check-reset-status check-async-reset-status check-return-latency-status check-scan-status

check-scan-status: $(STATUS_ROUTED).v $(LANE_LAST_NETLIST) flow/checks/scan_shift.py $(CHECK_SCRIPTS)
	python3 -B flow/checks/scan_shift.py --netlist $(STATUS_ROUTED).v $(LANE_LAST_NETLIST) --top tsu \
	  --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS) --simulator '$(SIM_FOURSTATE)' \
	  --work $(CHECKS_DIR)/scan_status

# Reset, reset-pin and node-return checks on the changed RTL and its netlist
check-reset-status: $(STATUS_SOURCE)/applied $(MODEL_FILES) flow/checks/reset_check.py flow/checks/reset_tb.sv
	python3 -B flow/checks/reset_check.py --rtl $(STATUS_RTL_FILES) $(MODEL_FILES) \
	  --simulator '$(SIM_FOURSTATE)' --work $(CHECKS_DIR)/reset_status

check-async-reset-status: $(STATUS_NETLIST) $(LANE_NETLIST) flow/checks/async_reset.py $(CHECK_SCRIPTS)
	python3 -B flow/checks/async_reset.py --netlist $(STATUS_NETLIST) $(LANE_NETLIST) --top tsu \
	  --reset rst_n rst_reg_n --liberty $(SLOW_LIBS) --macro-models $(MACRO_MODELS)

check-return-latency-status: $(STATUS_NETLIST) $(LANE_NETLIST) flow/checks/return_latency.py $(CHECK_SCRIPTS)
	python3 -B flow/checks/return_latency.py --top-netlist $(STATUS_NETLIST) --lane-netlist $(LANE_NETLIST) \
	  --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS)

# A picture of the changed region around the status copy, with the added cells highlighted
STATUS_PICTURE_AREA ?= 322 206 412 234
picture-status: $(STATUS_ROUTED).def $(ERRORS_ROUTED).def $(LANE_LEF)
	@awk '/^COMPONENTS/ {inside = 1; next} /^END COMPONENTS/ {inside = 0} inside && $$1 == "-" {print $$2}' \
	  $(ERRORS_ROUTED).def | sort > $(STATUS_DIR)/start_cells.txt
	@awk '/^COMPONENTS/ {inside = 1; next} /^END COMPONENTS/ {inside = 0} inside && $$1 == "-" && $$3 !~ /^(FILLER|DECAP|TAP)/ {print $$2}' \
	  $(STATUS_ROUTED).def | sort | comm -13 $(STATUS_DIR)/start_cells.txt - | sed 's/\\//g' > $(STATUS_DIR)/added_cells.txt
	@echo "picture: $$(wc -l < $(STATUS_DIR)/added_cells.txt) cells added by the ECO"
	python3 -B flow/pictures/eco_cells.py --def $< $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS) $(LANE_LEF)) \
	  --added $(STATUS_DIR)/added_cells.txt --area $(STATUS_PICTURE_AREA) --resolution 0.1 --out runs/status_region.png
