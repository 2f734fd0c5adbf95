# Functional ECO of release 1.2: the ERRORS register

# The frozen RTL and bench stay as they are. The ECO's RTL and bench changes are patches that
# are applied to a copy, which the ECO's synthesis, proofs and sign-off read.
ECO_PATCHES := eco/errors/rtl.patch $(wildcard eco/errors/tb.patch)
ECO_SYNTH := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/tsu.v

.PHONY: eco-source synth-eco

eco-source: $(ECO_SOURCE)/applied
synth-eco: $(ECO_NETLIST)

# Copy the frozen sources and apply the patches
$(ECO_DIR)/source.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(sort $(wildcard tb/*.sv)) $(ECO_PATCHES),)

$(ECO_SOURCE)/applied: $(ECO_DIR)/source.sha
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SOURCE) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "eco: applied $$patch"; done
	@touch $@

# Synthesize the changed RTL against the same lane views as the frozen top
$(ECO_SYNTH)/inputs.sha: $(ECO_SOURCE)/applied $(LANE_VIEWS) FORCE
	$(call stamp,$@,$(ECO_RTL_FILES) $(TOP_SDC) $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEFS) $(WIRE_RC) \
	  $(LANE_VIEWS) $(SYNTH_SCRIPTS),$(SYNTH_WORDS))

$(ECO_NETLIST): $(ECO_SYNTH)/inputs.sha
	$(call synthesize,tsu,$(ECO_SYNTH),$(TOP_SDC),,tsu_lane,$(filter %.lib,$(LANE_VIEWS)),$(filter %.lef,$(LANE_VIEWS)),1,$(ECO_RTL_FILES))

# Cones of the new registers, taken from the changed netlist
ECO_CONES := $(ECO_DIR)/cones.tcl

$(ECO_CONES): $(ECO_NETLIST) $(TOP_NETLIST) $(LANE_NETLIST) flow/scripts/eco_cones.py $(CHECK_SCRIPTS)
	python3 -B flow/scripts/eco_cones.py --frozen $(TOP_NETLIST) --changed $(ECO_NETLIST) \
	  --lane-netlist $(LANE_NETLIST) --kit-models $(KIT_MODELS) --out $@

# Apply the change to the routed top of release 1.1
# The stage starts from the routed top that release 1.1 signed off and writes 9_errors.
ERRORS_ROUTED := $(TOP_DIR)/9_errors
ERRORS_TOP := $(TOP_DIR)/9_errors.odb $(TOP_DIR)/9_errors.def $(TOP_DIR)/9_errors.v $(TOP_DIR)/9_errors.spef
ERRORS_GDS := $(TOP_DIR)/errors.gds

.PHONY: eco-errors

eco-errors: $(ERRORS_GDS)

$(TOP_DIR)/stamps/eco_errors: $(TOP_DIR)/stamps/finish $(ECO_CONES) FORCE
	$(call stamp,$@,flow/top/eco_errors.tcl flow/top/eco_steps.tcl flow/scripts/merge_gds.py $(TOP_COMMON) $(TOP_SDC) $(ECO_CONES) $<,$(TOOL_VERSIONS))

$(ERRORS_TOP) $(ERRORS_GDS) &: $(TOP_DIR)/stamps/eco_errors $(TOP_DIR)/8_final.odb $(LANE_GDS)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "top: eco errors"
	@start=$$(date +%s); $(TOP_CLOCK_ENV) ECO_START=$(CURDIR)/$(TOP_DIR)/8_final.odb ECO_CONES=$(CURDIR)/$(ECO_CONES) \
	  $(PNR) flow/top/eco_errors.tcl > $(TOP_DIR)/logs/9_errors.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/9_errors.log; echo "top: eco errors failed, see $(TOP_DIR)/logs/9_errors.log"; exit 1; }; \
	  echo "top: eco errors took $$(( $$(date +%s) - start )) s"
	@grep '^eco errors:' $(TOP_DIR)/logs/9_errors.log
	@$(PYTHON_EXE) flow/scripts/merge_gds.py --def $(TOP_DIR)/9_errors.def --tech $(LAYOUT_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(LANE_VIEW_DIR)/tsu_lane.lef) \
	  $(addprefix --gds ,$(CELL_GDS) $(LANE_GDS)) --blackbox 'fakeram*' --out $(ERRORS_GDS) \
	  > $(TOP_DIR)/logs/9_gds.log 2>&1 || \
	  { cat $(TOP_DIR)/logs/9_gds.log; echo "top: GDS merge of the ECO failed"; exit 1; }
	@grep '^merge:' $(TOP_DIR)/logs/9_gds.log

# Check the ECO against the routed top that it started from
# Only new nets and nets whose connections changed may be routed again, and the power grid must
# stay. The check must fail on a start DEF with one net's wiring changed.
.PHONY: check-eco-errors check-eco-errors-self-test eq-errors lane-unchanged eco-top-errors check-eco-top-errors

check-eco-errors: $(TOP_DIR)/8_final.def $(ERRORS_ROUTED).def flow/scripts/eco_routes.py
	python3 -B flow/scripts/eco_routes.py --start $(TOP_DIR)/8_final.def --result $(ERRORS_ROUTED).def

check-eco-errors-self-test: $(TOP_DIR)/8_final.def $(ERRORS_ROUTED).def flow/scripts/eco_routes.py \
  tests/cases/eco_routes/move_wire.py
	@mkdir -p $(ECO_DIR)/self_test
	python3 -B tests/cases/eco_routes/move_wire.py --def $(TOP_DIR)/8_final.def --out $(ECO_DIR)/self_test/moved.def
	@status=0; python3 -B flow/scripts/eco_routes.py --start $(ECO_DIR)/self_test/moved.def --result $(ERRORS_ROUTED).def \
	  > $(ECO_DIR)/self_test/routes.log 2>&1 || status=$$?; grep 'FAIL' $(ECO_DIR)/self_test/routes.log | head -3; \
	  if [ $$status -eq 1 ] && grep -q 'kept its connections but changed its wiring' $(ECO_DIR)/self_test/routes.log; then \
	    echo "self-test: eco routes failed on a moved wire, as it must"; \
	  else echo "self-test: eco routes did not fail on a moved wire"; exit 1; fi

# Prove the ECO'd top equal to the changed RTL, with scan held off
$(ECO_DIR)/eq/inputs.sha: $(ERRORS_ROUTED).v $(ECO_SOURCE)/applied FORCE
	$(call stamp,$@,$(ERRORS_ROUTED).v $(ECO_RTL_FILES) $(PROOF_SCRIPTS),$(TOOL_VERSIONS))

$(ECO_DIR)/eq/equivalent: $(ECO_DIR)/eq/inputs.sha
	$(call prove,tsu,$(@D),$(ERRORS_ROUTED).v,$(ECO_SYNTH)/stages,$(SLOW_LIBS),tsu_lane,scan_out,clk clk_reg,scan_en=0,,$(ECO_RTL_FILES))

eq-errors: $(ECO_DIR)/eq/equivalent

# Show the lane as release 1.1 built it
# The routed lane DEF must have the checksum that the release 1.1 hand-off lists. The GDS carries
# a time stamp, so it is compared by geometry with a release 1.1 lane GDS where one is given.
LANE_REFERENCE_MANIFEST := runs/release-1.1/MANIFEST
LANE_REFERENCE_GDS ?=
lane-unchanged: $(LANE_DIR)/8_final.def $(LANE_GDS) flow/scripts/gds_xor.py
	@expected=$$(awk '$$2 == "tsu_lane/tsu_lane.def" {print $$1}' $(LANE_REFERENCE_MANIFEST)); \
	  actual=$$(sha256sum < $(LANE_DIR)/8_final.def | cut -d' ' -f1); \
	  if [ -n "$$expected" ] && [ "$$expected" = "$$actual" ]; then \
	    echo "lane: routed DEF equals release 1.1's byte for byte ($${actual:0:16})"; \
	  else echo "lane: routed DEF $${actual:0:16} differs from release 1.1's $${expected:0:16}"; exit 1; fi
	@if [ -n "$(LANE_REFERENCE_GDS)" ]; then \
	  $(PYTHON_EXE) flow/scripts/gds_xor.py --first $(LANE_REFERENCE_GDS) --second $(LANE_GDS) --cell tsu_lane; \
	else echo "lane: no release 1.1 lane GDS given (LANE_REFERENCE_GDS), so the geometry XOR did not run"; exit 1; fi

# Run the routing ECO on the ECO'd top with its sign-off parasitics
# A clean ECO'd top must come out unchanged.
ERRORS_ECO_PARASITICS ?= $(BUILD)/signoff/tsu_errors/parasitics
eco-top-errors: $(ERRORS_ROUTED).odb $(ERRORS_ECO_PARASITICS)/SS.spef $(ERRORS_ECO_PARASITICS)/FF.spef
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "top: eco on $(notdir $(ERRORS_ROUTED))"
	@$(TOP_CLOCK_ENV) ECO_FROM=9_errors ECO_TO=9_1_eco ECO_PARASITICS=$(abspath $(ERRORS_ECO_PARASITICS)) \
	  $(PNR) flow/top/eco.tcl > $(TOP_DIR)/logs/9_1_eco.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/9_1_eco.log; echo "top: eco failed, see $(TOP_DIR)/logs/9_1_eco.log"; exit 1; }
	@grep '^eco:' $(TOP_DIR)/logs/9_1_eco.log

check-eco-top-errors: eco-top-errors
	@if cmp -s $(ERRORS_ROUTED).def $(TOP_DIR)/9_1_eco.def; then \
	  echo "eco: the ECO left the ECO'd top unchanged ($$(sha256sum < $(ERRORS_ROUTED).def | cut -c1-16))"; \
	else echo "eco: the ECO changed the ECO'd top, so the signed-off database is not the final one"; exit 1; fi

# Shift every chain of the ECO'd top
check-scan-errors: $(ERRORS_ROUTED).v $(LANE_LAST_NETLIST) flow/checks/scan_shift.py $(CHECK_SCRIPTS)
	python3 -B flow/checks/scan_shift.py --netlist $(ERRORS_ROUTED).v $(LANE_LAST_NETLIST) --top tsu \
	  --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS) --simulator '$(SIM_FOURSTATE)' \
	  --work $(CHECKS_DIR)/scan_errors

# Reset, reset-pin and node-return checks on the changed RTL and its netlist
.PHONY: checks-errors check-reset-errors check-async-reset-errors check-return-latency-errors
checks-errors: check-reset-errors check-async-reset-errors check-return-latency-errors check-scan-errors

check-reset-errors: $(ECO_SOURCE)/applied $(MODEL_FILES) flow/checks/reset_check.py flow/checks/reset_tb.sv
	python3 -B flow/checks/reset_check.py --rtl $(ECO_RTL_FILES) $(MODEL_FILES) \
	  --simulator '$(SIM_FOURSTATE)' --work $(CHECKS_DIR)/reset_errors

check-async-reset-errors: $(ECO_NETLIST) $(LANE_NETLIST) flow/checks/async_reset.py $(CHECK_SCRIPTS)
	python3 -B flow/checks/async_reset.py --netlist $(ECO_NETLIST) $(LANE_NETLIST) --top tsu \
	  --reset rst_n rst_reg_n --liberty $(SLOW_LIBS) --macro-models $(MACRO_MODELS)

check-return-latency-errors: $(ECO_NETLIST) $(LANE_NETLIST) flow/checks/return_latency.py $(CHECK_SCRIPTS)
	python3 -B flow/checks/return_latency.py --top-netlist $(ECO_NETLIST) --lane-netlist $(LANE_NETLIST) \
	  --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS)

# A picture of the changed region: the result merge, the status copy and the route between them
# The cells that the ECO added are highlighted.
picture-errors: $(ERRORS_ROUTED).def $(TOP_DIR)/8_final.def $(LANE_LEF)
	@awk '/^COMPONENTS/ {inside = 1; next} /^END COMPONENTS/ {inside = 0} inside && $$1 == "-" {print $$2}' \
	  $(TOP_DIR)/8_final.def | sort > $(ECO_DIR)/frozen_cells.txt
	@awk '/^COMPONENTS/ {inside = 1; next} /^END COMPONENTS/ {inside = 0} inside && $$1 == "-" && $$3 !~ /^(FILLER|DECAP|TAP)/ {print $$2}' \
	  $(ERRORS_ROUTED).def | sort | comm -13 $(ECO_DIR)/frozen_cells.txt - | sed 's/\\//g' > $(ECO_DIR)/added_cells.txt
	@echo "picture: $$(wc -l < $(ECO_DIR)/added_cells.txt) cells added by the ECO"
	python3 -B flow/pictures/eco_cells.py --def $< $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS) $(LANE_LEF)) \
	  --added $(ECO_DIR)/added_cells.txt --area 270 120 733 250 --resolution 0.25 --out runs/errors_region.png
