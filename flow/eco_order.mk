# The batch window: a placed ECO on the version stage

# The copy takes the release 1.2, 1.3 and 1.4 patches and then its own, on the frozen RTL and
# bench.
ORDER_DIR := $(BUILD)/eco/order
ORDER_SOURCE := $(ORDER_DIR)/src
ORDER_RTL_FILES := $(addprefix $(ORDER_SOURCE)/,$(RTL_FILES))
ORDER_PATCHES := $(VERSION_PATCHES) eco/order/rtl.patch $(wildcard eco/order/tb.patch)
ORDER_SYNTH := $(ORDER_DIR)/synth
ORDER_NETLIST := $(ORDER_SYNTH)/tsu.v

.PHONY: eco-source-order synth-order

eco-source-order: $(ORDER_SOURCE)/applied
synth-order: $(ORDER_NETLIST)

# Copy the frozen sources and apply the patches in order
$(ORDER_DIR)/source.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(sort $(wildcard tb/*.sv)) $(ORDER_PATCHES),)

$(ORDER_SOURCE)/applied: $(ORDER_DIR)/source.sha
	@rm -rf $(ORDER_SOURCE)
	@mkdir -p $(ORDER_SOURCE)
	@cp -r rtl tb $(ORDER_SOURCE)/
	@for patch in $(ORDER_PATCHES); do \
	  patch -s -p1 -d $(ORDER_SOURCE) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "eco: applied $$patch"; done
	@touch $@

# Synthesize the changed RTL against the same lane views as the frozen top
$(ORDER_SYNTH)/inputs.sha: $(ORDER_SOURCE)/applied $(LANE_VIEWS) FORCE
	$(call stamp,$@,$(ORDER_RTL_FILES) $(TOP_SDC) $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEFS) $(WIRE_RC) \
	  $(LANE_VIEWS) $(SYNTH_SCRIPTS),$(SYNTH_WORDS))

$(ORDER_NETLIST): $(ORDER_SYNTH)/inputs.sha
	$(call synthesize,tsu,$(ORDER_SYNTH),$(TOP_SDC),,tsu_lane,$(filter %.lib,$(LANE_VIEWS)),$(filter %.lef,$(LANE_VIEWS)),1,$(ORDER_RTL_FILES))

# Bench of the order copy
ORDER_DESIGN := designs/tsu_order.json
ORDER_BENCH_DIR := $(ORDER_DIR)/bench
ORDER_BENCH := $(ORDER_BENCH_DIR)/obj/tsu_tb
ORDER_BENCH_FILES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(d["files"] + d["bench"]["files"]))' $(ORDER_DESIGN))
ORDER_MODEL_FILES := $(addprefix $(ORDER_SOURCE)/,$(wildcard rtl/models/*.sv))

.PHONY: order-bench order-bench-run

order-bench: $(ORDER_BENCH)

$(ORDER_SOURCE)/rtl/%.sv $(ORDER_SOURCE)/tb/%.sv: $(ORDER_SOURCE)/applied ;

# Build as the sign-off command does, at -O1. A fault patched into the copy after
# eco-source-order is newer than the bench, which is then built again.
$(ORDER_BENCH): $(ORDER_SOURCE)/applied $(ORDER_DESIGN) $(ORDER_MODEL_FILES) $(ORDER_BENCH_FILES)
	@mkdir -p $(ORDER_BENCH_DIR)
	@echo "order bench: building $@"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(ORDER_BENCH_DIR)/obj --top-module tsu_tb -o tsu_tb \
	  $(ORDER_MODEL_FILES) $(ORDER_BENCH_FILES) > $(ORDER_BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(ORDER_BENCH_DIR)/build.log; exit 1; }

# Run one test from the project's root. It passes only on exit 0 with BENCH PASS as the last
# line before the simulator's own report.
# $(call order_bench_run,TEST,PLUSARGS)
define order_bench_run
	@echo "order bench: +test=$1 started at $$(date +%T)"
	@start=$$(date +%s); \
	$(ORDER_BENCH) +verilator+seed+1 +test=$1 $2 +period_ns=$(ECO_BENCH_PERIOD_NS) 2>&1 | tee $(ORDER_BENCH_DIR)/$1.log; \
	code=$$?; \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $(ORDER_BENCH_DIR)/$1.log | tail -1); \
	echo "order bench: +test=$1 ended after $$(( $$(date +%s) - start )) s with exit $$code, last line: $$last"; \
	[ "$$code" -eq 0 ] && [ "$$last" = "BENCH PASS" ]
endef

# One named test of the order copy: make order-bench-run TEST=order_grant
order-bench-run: $(ORDER_BENCH)
	$(call order_bench_run,$(TEST),$(PLUSARGS))

# Cones of the new registers, and the registers whose next state reads them
# The routed version stage is the reference, so that every old name is the database's.
ORDER_CONES := $(ORDER_DIR)/cones.tcl

$(ORDER_CONES): $(ORDER_NETLIST) $(VERSION_TOP).v $(LANE_NETLIST) flow/scripts/eco_cones.py $(CHECK_SCRIPTS)
	python3 -B flow/scripts/eco_cones.py --frozen $(VERSION_TOP).v --changed $(ORDER_NETLIST) \
	  --lane-netlist $(LANE_NETLIST) --kit-models $(KIT_MODELS) --prefix eco_order --out $@

# Apply the change to the routed version stage
ORDER_TOP := $(TOP_DIR)/13_order
ORDER_GDS := $(TOP_DIR)/order.gds

.PHONY: eco-order

eco-order: $(ORDER_GDS)

$(TOP_DIR)/stamps/order: $(TOP_DIR)/stamps/version $(ORDER_CONES) FORCE
	$(call stamp,$@,flow/top/eco_order.tcl flow/top/eco_steps.tcl flow/scripts/merge_gds.py $(TOP_COMMON) $(TOP_SDC) \
	  $(ORDER_CONES) $<,$(TOOL_VERSIONS))

$(ORDER_TOP).odb $(ORDER_TOP).def $(ORDER_TOP).v $(ORDER_TOP).spef $(ORDER_GDS) &: \
  $(TOP_DIR)/stamps/order $(VERSION_TOP).odb $(LANE_SPARES_GDS)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "top: eco order"
	@start=$$(date +%s); $(SPARES_CLOCK_ENV) ECO_START=$(CURDIR)/$(VERSION_TOP).odb ECO_CONES=$(CURDIR)/$(ORDER_CONES) \
	  $(PNR) flow/top/eco_order.tcl > $(TOP_DIR)/logs/13_order.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/13_order.log; echo "top: eco order failed, see $(TOP_DIR)/logs/13_order.log"; exit 1; }; \
	  echo "top: eco order took $$(( $$(date +%s) - start )) s"
	@grep '^eco order:' $(TOP_DIR)/logs/13_order.log
	@$(PYTHON_EXE) flow/scripts/merge_gds.py --def $(ORDER_TOP).def --tech $(LAYOUT_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(LANE_VIEW_DIR)/tsu_lane.lef) \
	  $(addprefix --gds ,$(CELL_GDS) $(LANE_SPARES_GDS)) --blackbox 'fakeram*' --out $(ORDER_GDS) \
	  > $(TOP_DIR)/logs/13_gds.log 2>&1 || \
	  { cat $(TOP_DIR)/logs/13_gds.log; echo "top: GDS merge of the order stage failed"; exit 1; }
	@grep '^merge:' $(TOP_DIR)/logs/13_gds.log

# Prove the order stage equal to the RTL with all four patches, with scan held off
$(ORDER_DIR)/eq/inputs.sha: $(ORDER_TOP).v $(ORDER_SOURCE)/applied $(ORDER_NETLIST) FORCE
	$(call stamp,$@,$(ORDER_TOP).v $(ORDER_RTL_FILES) $(PROOF_SCRIPTS),$(TOOL_VERSIONS))

$(ORDER_DIR)/eq/equivalent: $(ORDER_DIR)/eq/inputs.sha
	$(call prove,tsu,$(@D),$(ORDER_TOP).v,$(ORDER_SYNTH)/stages,$(SLOW_LIBS),tsu_lane,scan_out,clk clk_reg,scan_en=0,,$(ORDER_RTL_FILES))

.PHONY: eq-order
eq-order: $(ORDER_DIR)/eq/equivalent

# Check the order stage against the version stage
# Only new nets and nets whose connections changed may be routed again, and the power grid must
# stay. The check must fail on a start DEF with one net's wiring changed.
.PHONY: check-eco-order check-eco-order-self-test

check-eco-order: $(VERSION_TOP).def $(ORDER_TOP).def flow/scripts/eco_routes.py
	python3 -B flow/scripts/eco_routes.py --start $(VERSION_TOP).def --result $(ORDER_TOP).def

check-eco-order-self-test: $(VERSION_TOP).def $(ORDER_TOP).def flow/scripts/eco_routes.py \
  tests/cases/eco_routes/move_wire.py
	@mkdir -p $(ORDER_DIR)/self_test
	python3 -B tests/cases/eco_routes/move_wire.py --def $(VERSION_TOP).def --out $(ORDER_DIR)/self_test/moved.def
	@status=0; python3 -B flow/scripts/eco_routes.py --start $(ORDER_DIR)/self_test/moved.def --result $(ORDER_TOP).def \
	  > $(ORDER_DIR)/self_test/routes.log 2>&1 || status=$$?; grep 'FAIL' $(ORDER_DIR)/self_test/routes.log | head -3; \
	  if [ $$status -eq 1 ] && grep -q 'kept its connections but changed its wiring' $(ORDER_DIR)/self_test/routes.log; then \
	    echo "self-test: eco routes failed on a moved wire, as it must"; \
	  else echo "self-test: eco routes did not fail on a moved wire"; exit 1; fi

# Run the routing ECO on the order stage with its sign-off parasitics
# A clean top must come out unchanged.
ORDER_ECO_PARASITICS ?= $(BUILD)/signoff/$(TOP_SIGNOFF)/parasitics

.PHONY: eco-top-order check-eco-top-order

eco-top-order: $(ORDER_TOP).odb $(ORDER_ECO_PARASITICS)/SS.spef $(ORDER_ECO_PARASITICS)/FF.spef
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "top: eco on $(notdir $(ORDER_TOP))"
	@$(SPARES_CLOCK_ENV) ECO_FROM=13_order ECO_TO=13_1_eco ECO_PARASITICS=$(abspath $(ORDER_ECO_PARASITICS)) \
	  $(PNR) flow/top/eco.tcl > $(TOP_DIR)/logs/13_1_eco.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/13_1_eco.log; echo "top: eco failed, see $(TOP_DIR)/logs/13_1_eco.log"; exit 1; }
	@grep '^eco:' $(TOP_DIR)/logs/13_1_eco.log

check-eco-top-order: eco-top-order
	@if cmp -s $(ORDER_TOP).def $(TOP_DIR)/13_1_eco.def; then \
	  echo "eco: the ECO left the order stage unchanged ($$(sha256sum < $(ORDER_TOP).def | cut -c1-16))"; \
	else echo "eco: the ECO changed the order stage, so the signed-off database is not the final one"; exit 1; fi

# Scan, reset, reset-pin and node-return checks of the order copy
.PHONY: checks-order check-scan-order check-reset-order check-async-reset-order check-return-latency-order

checks-order: check-reset-order check-async-reset-order check-return-latency-order check-scan-order

check-scan-order: $(ORDER_TOP).v $(LANE_SPARES).v flow/checks/scan_shift.py $(CHECK_SCRIPTS)
	python3 -B flow/checks/scan_shift.py --netlist $(ORDER_TOP).v $(LANE_SPARES).v --top tsu \
	  --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS) --simulator '$(SIM_FOURSTATE)' \
	  --work $(CHECKS_DIR)/scan_order

check-reset-order: $(ORDER_SOURCE)/applied $(MODEL_FILES) flow/checks/reset_check.py flow/checks/reset_tb.sv
	python3 -B flow/checks/reset_check.py --rtl $(ORDER_RTL_FILES) $(MODEL_FILES) \
	  --simulator '$(SIM_FOURSTATE)' --work $(CHECKS_DIR)/reset_order

check-async-reset-order: $(ORDER_NETLIST) $(LANE_NETLIST) flow/checks/async_reset.py $(CHECK_SCRIPTS)
	python3 -B flow/checks/async_reset.py --netlist $(ORDER_NETLIST) $(LANE_NETLIST) --top tsu \
	  --reset rst_n rst_reg_n --liberty $(SLOW_LIBS) --macro-models $(MACRO_MODELS)

check-return-latency-order: $(ORDER_NETLIST) $(LANE_NETLIST) flow/checks/return_latency.py $(CHECK_SCRIPTS)
	python3 -B flow/checks/return_latency.py --top-netlist $(ORDER_NETLIST) --lane-netlist $(LANE_NETLIST) \
	  --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS)

# Lane result pins of the order copy
# The sign-off bench sees only the top's ports, so the lane partition's result rules are
# watched here by a module bound into the top, in a bench build of its own. The self-test
# ties u_lane3's res_pending to 0, which changes only when lane 3's results leave the top.
LANE_PINS_DIR := $(ORDER_DIR)/lane_pins
LANE_PINS_WATCH := tests/lane_pins/tsu_lane_pins.sv
LANE_PINS_TEST ?= workload

.PHONY: lane-pins-order lane-pins-order-self-test

# $(call lane_pins_build,SOURCE,OBJ)
define lane_pins_build
	@mkdir -p $2
	@echo "lane pins: building $2/tsu_tb at $$(date +%T)"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $2 --top-module tsu_tb -o tsu_tb \
	  $(addprefix $1/,$(wildcard rtl/models/*.sv)) $(subst $(ORDER_SOURCE)/,$1/,$(ORDER_BENCH_FILES)) \
	  $(LANE_PINS_WATCH) > $2/build.log 2>&1 || { tail -20 $2/build.log; exit 1; }
endef

# $(call lane_pins_run,BENCH,LOG): exit 0, BENCH PASS, and every lane judged
define lane_pins_run
	@echo "lane pins: +test=$(LANE_PINS_TEST) started at $$(date +%T)"
	@status=0; $1 +verilator+seed+1 +test=$(LANE_PINS_TEST) +period_ns=$(ECO_BENCH_PERIOD_NS) > $2 2>&1 || status=$$?; \
	grep '^lane pins:' $2; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $2 && ! grep -q '^lane pins: FAIL' $2 \
	  && [ $$(grep -c '^lane pins: lane [0-7] gave' $2) -eq 8 ]; then echo "lane pins: PASS"; \
	else echo "lane pins: FAIL, exit $$status, see $2"; exit 1; fi
endef

$(LANE_PINS_DIR)/obj/tsu_tb: $(ORDER_SOURCE)/applied $(ORDER_DESIGN) $(ORDER_MODEL_FILES) $(ORDER_BENCH_FILES) \
  $(LANE_PINS_WATCH)
	$(call lane_pins_build,$(ORDER_SOURCE),$(LANE_PINS_DIR)/obj)

lane-pins-order: $(LANE_PINS_DIR)/obj/tsu_tb
	$(call lane_pins_run,$<,$(LANE_PINS_DIR)/$(LANE_PINS_TEST).log)

# Tie lane 3's res_pending to 0 in a copy of the order sources
$(LANE_PINS_DIR)/self_test/src/applied: $(ORDER_SOURCE)/applied
	@rm -rf $(LANE_PINS_DIR)/self_test/src
	@mkdir -p $(LANE_PINS_DIR)/self_test
	@cp -r $(ORDER_SOURCE) $(LANE_PINS_DIR)/self_test/src
	@sed -i -e 's/\.res_pending (lane_res_pending\[3\]),/.res_pending (),/' \
	  -e "s/^endmodule/  assign lane_res_pending[3] = 1'b0;\n\nendmodule/" $(LANE_PINS_DIR)/self_test/src/rtl/tsu.sv
	@grep -q "assign lane_res_pending\[3\] = 1'b0;" $(LANE_PINS_DIR)/self_test/src/rtl/tsu.sv || \
	  { echo "self-test: lane 3's res_pending could not be tied to 0"; exit 1; }
	@touch $@

$(LANE_PINS_DIR)/self_test/obj/tsu_tb: $(LANE_PINS_DIR)/self_test/src/applied $(LANE_PINS_WATCH)
	$(call lane_pins_build,$(LANE_PINS_DIR)/self_test/src,$(LANE_PINS_DIR)/self_test/obj)

lane-pins-order-self-test: $(LANE_PINS_DIR)/self_test/obj/tsu_tb
	@status=0; $(MAKE) --no-print-directory lane-pins-order-run-self-test > $(LANE_PINS_DIR)/self_test/run.log 2>&1 || status=$$?; \
	grep '^lane pins:' $(LANE_PINS_DIR)/self_test/run.log | head -3; \
	if [ $$status -ne 0 ] && grep -q 'lane pins: lane 3 gave a result beat .* without res_pending' $(LANE_PINS_DIR)/self_test/$(LANE_PINS_TEST).log; then \
	  echo "self-test: lane pins failed on lane 3's res_pending tied to 0, as it must"; \
	else echo "self-test: lane pins did not fail on lane 3's res_pending tied to 0"; exit 1; fi

.PHONY: lane-pins-order-run-self-test
lane-pins-order-run-self-test:
	$(call lane_pins_run,$(LANE_PINS_DIR)/self_test/obj/tsu_tb,$(LANE_PINS_DIR)/self_test/$(LANE_PINS_TEST).log)
