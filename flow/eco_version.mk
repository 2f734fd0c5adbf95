# Release 1.4: the VERSION register, made in metal on the spare cells

# The copy takes the release 1.2 and 1.3 patches and then its own, on the frozen RTL and bench.
VERSION_DIR := $(BUILD)/eco/version
VERSION_SOURCE := $(VERSION_DIR)/src
VERSION_RTL_FILES := $(addprefix $(VERSION_SOURCE)/,$(RTL_FILES))
VERSION_PATCHES := $(STATUS_PATCHES) eco/version/rtl.patch $(wildcard eco/version/tb.patch)
VERSION_SYNTH := $(VERSION_DIR)/synth
VERSION_NETLIST := $(VERSION_SYNTH)/tsu.v

.PHONY: eco-source-version synth-version

eco-source-version: $(VERSION_SOURCE)/applied
synth-version: $(VERSION_NETLIST)

# Copy the frozen sources and apply the patches in order
$(VERSION_DIR)/source.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(sort $(wildcard tb/*.sv)) $(VERSION_PATCHES),)

$(VERSION_SOURCE)/applied: $(VERSION_DIR)/source.sha
	@rm -rf $(VERSION_SOURCE)
	@mkdir -p $(VERSION_SOURCE)
	@cp -r rtl tb $(VERSION_SOURCE)/
	@for patch in $(VERSION_PATCHES); do \
	  patch -s -p1 -d $(VERSION_SOURCE) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "eco: applied $$patch"; done
	@touch $@

# Synthesize the changed RTL against the same lane views as the frozen top
$(VERSION_SYNTH)/inputs.sha: $(VERSION_SOURCE)/applied $(LANE_VIEWS) FORCE
	$(call stamp,$@,$(VERSION_RTL_FILES) $(TOP_SDC) $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEFS) $(WIRE_RC) \
	  $(LANE_VIEWS) $(SYNTH_SCRIPTS),$(SYNTH_WORDS))

$(VERSION_NETLIST): $(VERSION_SYNTH)/inputs.sha
	$(call synthesize,tsu,$(VERSION_SYNTH),$(TOP_SDC),,tsu_lane,$(filter %.lib,$(LANE_VIEWS)),$(filter %.lef,$(LANE_VIEWS)),1,$(VERSION_RTL_FILES))

# Bench of the version copy
VERSION_DESIGN := designs/tsu_version.json
VERSION_BENCH_DIR := $(VERSION_DIR)/bench
VERSION_BENCH := $(VERSION_BENCH_DIR)/obj/tsu_tb
VERSION_BENCH_FILES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(d["files"] + d["bench"]["files"]))' $(VERSION_DESIGN))
VERSION_MODEL_FILES := $(addprefix $(VERSION_SOURCE)/,$(wildcard rtl/models/*.sv))

.PHONY: version-bench version-bench-run

version-bench: $(VERSION_BENCH)

$(VERSION_SOURCE)/rtl/%.sv $(VERSION_SOURCE)/tb/%.sv: $(VERSION_SOURCE)/applied ;

# Build as the sign-off command does, at -O1. A fault patched into the copy after
# eco-source-version is newer than the bench, which is then built again.
$(VERSION_BENCH): $(VERSION_SOURCE)/applied $(VERSION_DESIGN) $(VERSION_MODEL_FILES) $(VERSION_BENCH_FILES)
	@mkdir -p $(VERSION_BENCH_DIR)
	@echo "version bench: building $@"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(VERSION_BENCH_DIR)/obj --top-module tsu_tb -o tsu_tb \
	  $(VERSION_MODEL_FILES) $(VERSION_BENCH_FILES) > $(VERSION_BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(VERSION_BENCH_DIR)/build.log; exit 1; }

# Run one test from the project's root. It passes only on exit 0 with BENCH PASS as the last
# line before the simulator's own report.
# $(call version_bench_run,TEST,PLUSARGS)
define version_bench_run
	@echo "version bench: +test=$1 started at $$(date +%T)"
	@start=$$(date +%s); \
	$(VERSION_BENCH) +verilator+seed+1 +test=$1 $2 +period_ns=$(ECO_BENCH_PERIOD_NS) 2>&1 | tee $(VERSION_BENCH_DIR)/$1.log; \
	code=$$?; \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $(VERSION_BENCH_DIR)/$1.log | tail -1); \
	echo "version bench: +test=$1 ended after $$(( $$(date +%s) - start )) s with exit $$code, last line: $$last"; \
	[ "$$code" -eq 0 ] && [ "$$last" = "BENCH PASS" ]
endef

# One named test of the version copy: make version-bench-run TEST=reg_reset
version-bench-run: $(VERSION_BENCH)
	$(call version_bench_run,$(TEST),$(PLUSARGS))

# Make VERSION in metal on the spared top
VERSION_TOP := $(TOP_DIR)/12_version
VERSION_GDS := $(TOP_DIR)/version.gds

.PHONY: eco-version

eco-version: $(VERSION_GDS)

$(TOP_DIR)/stamps/version: $(TOP_DIR)/stamps/spares FORCE
	$(call stamp,$@,flow/top/version.tcl flow/common/held_routing.tcl flow/scripts/merge_gds.py $(TOP_COMMON) $(TOP_SDC) \
	  $<,$(TOOL_VERSIONS))

$(VERSION_TOP).odb $(VERSION_TOP).def $(VERSION_TOP).v $(VERSION_TOP).spef $(VERSION_GDS) &: \
  $(TOP_DIR)/stamps/version $(TOP_SPARES).odb $(LANE_SPARES_GDS)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "top: version"
	@start=$$(date +%s); $(SPARES_CLOCK_ENV) $(PNR) flow/top/version.tcl > $(TOP_DIR)/logs/12_version.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/12_version.log; echo "top: version failed, see $(TOP_DIR)/logs/12_version.log"; exit 1; }; \
	  echo "top: version took $$(( $$(date +%s) - start )) s"
	@grep '^version:' $(TOP_DIR)/logs/12_version.log
	@$(PYTHON_EXE) flow/scripts/merge_gds.py --def $(VERSION_TOP).def --tech $(LAYOUT_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(LANE_VIEW_DIR)/tsu_lane.lef) \
	  $(addprefix --gds ,$(CELL_GDS) $(LANE_SPARES_GDS)) --blackbox 'fakeram*' --out $(VERSION_GDS) \
	  > $(TOP_DIR)/logs/12_gds.log 2>&1 || \
	  { cat $(TOP_DIR)/logs/12_gds.log; echo "top: GDS merge of the version stage failed"; exit 1; }
	@grep '^merge:' $(TOP_DIR)/logs/12_gds.log

# Prove the version stage equal to the RTL with all three patches, with scan held off
$(VERSION_DIR)/eq/inputs.sha: $(VERSION_TOP).v $(VERSION_SOURCE)/applied $(VERSION_NETLIST) FORCE
	$(call stamp,$@,$(VERSION_TOP).v $(VERSION_RTL_FILES) $(PROOF_SCRIPTS),$(TOOL_VERSIONS))

$(VERSION_DIR)/eq/equivalent: $(VERSION_DIR)/eq/inputs.sha
	$(call prove,tsu,$(@D),$(VERSION_TOP).v,$(VERSION_SYNTH)/stages,$(SLOW_LIBS),tsu_lane,scan_out,clk clk_reg,scan_en=0,,$(VERSION_RTL_FILES))

.PHONY: eq-version
eq-version: $(VERSION_DIR)/eq/equivalent

# Check the version stage against the spared top
# Only new nets and nets whose connections changed may be routed again. The layers below M1
# (GDS layers under 19) must not change at all, and the same XOR must fail on the spare stage,
# which added cells.
VERSION_CHECK := $(VERSION_DIR)/check

.PHONY: check-eco-version check-version-base check-version-base-self-test

check-eco-version: $(TOP_SPARES).def $(VERSION_TOP).def flow/scripts/eco_routes.py
	python3 -B flow/scripts/eco_routes.py --start $(TOP_SPARES).def --result $(VERSION_TOP).def

check-version-base: $(TOP_SPARES_GDS) $(VERSION_GDS) flow/scripts/gds_xor.py
	$(PYTHON_EXE) flow/scripts/gds_xor.py --first $(TOP_SPARES_GDS) --second $(VERSION_GDS) --cell tsu --below 19

check-version-base-self-test: $(STATUS_GDS) $(TOP_SPARES_GDS) flow/scripts/gds_xor.py
	@mkdir -p $(VERSION_CHECK)
	@if $(PYTHON_EXE) flow/scripts/gds_xor.py --first $(STATUS_GDS) --second $(TOP_SPARES_GDS) --cell tsu --below 19 \
	  > $(VERSION_CHECK)/base_self_test.log 2>&1; then \
	  cat $(VERSION_CHECK)/base_self_test.log; echo "version base self-test: FAIL, the spare stage passed the XOR"; exit 1; fi
	@grep -E '^gds xor: (layer|FAIL)' $(VERSION_CHECK)/base_self_test.log | head -4
	@grep -q '^gds xor: FAIL' $(VERSION_CHECK)/base_self_test.log || \
	  { cat $(VERSION_CHECK)/base_self_test.log; echo "version base self-test: FAIL, the XOR broke for another reason"; exit 1; }
	@echo "version base self-test: PASS, the XOR below M1 fails on the spare stage"

# Run the routing ECO on the version stage with its sign-off parasitics
# A clean top must come out unchanged.
VERSION_ECO_PARASITICS ?= $(BUILD)/signoff/$(TOP_SIGNOFF)/parasitics

.PHONY: eco-top-version check-eco-top-version

eco-top-version: $(VERSION_TOP).odb $(VERSION_ECO_PARASITICS)/SS.spef $(VERSION_ECO_PARASITICS)/FF.spef
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "top: eco on $(notdir $(VERSION_TOP))"
	@$(SPARES_CLOCK_ENV) ECO_FROM=12_version ECO_TO=12_1_eco ECO_PARASITICS=$(abspath $(VERSION_ECO_PARASITICS)) \
	  $(PNR) flow/top/eco.tcl > $(TOP_DIR)/logs/12_1_eco.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/12_1_eco.log; echo "top: eco failed, see $(TOP_DIR)/logs/12_1_eco.log"; exit 1; }
	@grep '^eco:' $(TOP_DIR)/logs/12_1_eco.log

check-eco-top-version: eco-top-version
	@if cmp -s $(VERSION_TOP).def $(TOP_DIR)/12_1_eco.def; then \
	  echo "eco: the ECO left the version stage unchanged ($$(sha256sum < $(VERSION_TOP).def | cut -c1-16))"; \
	else echo "eco: the ECO changed the version stage, so the signed-off database is not the final one"; exit 1; fi

# Scan, reset, reset-pin and node-return checks of the version copy
.PHONY: checks-version check-scan-version check-reset-version check-async-reset-version check-return-latency-version

checks-version: check-reset-version check-async-reset-version check-return-latency-version check-scan-version

check-scan-version: $(VERSION_TOP).v $(LANE_SPARES).v flow/checks/scan_shift.py $(CHECK_SCRIPTS)
	python3 -B flow/checks/scan_shift.py --netlist $(VERSION_TOP).v $(LANE_SPARES).v --top tsu \
	  --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS) --simulator '$(SIM_FOURSTATE)' \
	  --work $(CHECKS_DIR)/scan_version

check-reset-version: $(VERSION_SOURCE)/applied $(MODEL_FILES) flow/checks/reset_check.py flow/checks/reset_tb.sv
	python3 -B flow/checks/reset_check.py --rtl $(VERSION_RTL_FILES) $(MODEL_FILES) \
	  --simulator '$(SIM_FOURSTATE)' --work $(CHECKS_DIR)/reset_version

check-async-reset-version: $(VERSION_NETLIST) $(LANE_NETLIST) flow/checks/async_reset.py $(CHECK_SCRIPTS)
	python3 -B flow/checks/async_reset.py --netlist $(VERSION_NETLIST) $(LANE_NETLIST) --top tsu \
	  --reset rst_n rst_reg_n --liberty $(SLOW_LIBS) --macro-models $(MACRO_MODELS)

check-return-latency-version: $(VERSION_NETLIST) $(LANE_NETLIST) flow/checks/return_latency.py $(CHECK_SCRIPTS)
	python3 -B flow/checks/return_latency.py --top-netlist $(VERSION_NETLIST) --lane-netlist $(LANE_NETLIST) \
	  --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS)
