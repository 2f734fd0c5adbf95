# Runs of the ERRORS bench outside sign-off

ECO_DESIGN := designs/tsu_errors.json
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH := $(ECO_BENCH_DIR)/obj/tsu_tb
ECO_BENCH_FILES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(d["files"] + d["bench"]["files"]))' $(ECO_DESIGN))
ECO_MODEL_FILES := $(addprefix $(ECO_SOURCE)/,$(wildcard rtl/models/*.sv))
ECO_BENCH_PERIOD_NS := 1.0

.PHONY: eco-bench eco-bench-saturate eco-bench-scan eco-bench-long eco-bench-reg-hold

eco-bench: $(ECO_BENCH)
eco-bench-long: eco-bench-saturate eco-bench-scan

# The copied sources come with the patches
$(ECO_SOURCE)/rtl/%.sv $(ECO_SOURCE)/tb/%.sv: $(ECO_SOURCE)/applied ;

# Build from the patched copy with the RTL and bench files of designs/tsu_errors.json, the
# models beside the RTL, and the sign-off command's switches at -O1. A fault patched into the
# copy after eco-source is newer than the bench, which is then built again.
$(ECO_BENCH): $(ECO_SOURCE)/applied $(ECO_DESIGN) $(ECO_MODEL_FILES) $(ECO_BENCH_FILES)
	@mkdir -p $(ECO_BENCH_DIR)
	@echo "eco bench: building $@"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(ECO_BENCH_DIR)/obj --top-module tsu_tb -o tsu_tb \
	  $(ECO_MODEL_FILES) $(ECO_BENCH_FILES) > $(ECO_BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(ECO_BENCH_DIR)/build.log; exit 1; }

# Run one test from the project's root. It passes only on exit 0 with BENCH PASS as the last
# line before the simulator's own report.
# $(call eco_bench_run,TEST)
define eco_bench_run
	@echo "eco bench: +test=$1 started at $$(date +%T)"
	@start=$$(date +%s); \
	$(ECO_BENCH) +verilator+seed+1 +test=$1 +period_ns=$(ECO_BENCH_PERIOD_NS) 2>&1 | tee $(ECO_BENCH_DIR)/$1.log; \
	code=$$?; \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $(ECO_BENCH_DIR)/$1.log | tail -1); \
	echo "eco bench: +test=$1 ended after $$(( $$(date +%s) - start )) s with exit $$code, last line: $$last"; \
	[ "$$code" -eq 0 ] && [ "$$last" = "BENCH PASS" ]
endef

# 66,565 error records take ERRORS.COUNT past 0xFFFF, which is too long for the sign-off runs
eco-bench-saturate: $(ECO_BENCH)
	$(call eco_bench_run,errors_saturate)

# Kept out of the sign-off runs, since a raised scan_en shifts the chains of the final netlist
# in the netlist runs of the bench
eco-bench-scan: $(ECO_BENCH)
	$(call eco_bench_run,errors_scan)

# A register reset held for 30 clk_reg cycles in mid-traffic. The first copy after it carries
# the count from before the reset, so this run fails on the ECO's RTL and stays out of
# eco-bench-long.
eco-bench-reg-hold: $(ECO_BENCH)
	$(call eco_bench_run,errors_reg_hold)
