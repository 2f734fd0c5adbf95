# Scan and clock scripts on spare cells

# The cases start from the lane and top stages below, the spared builds unless
# SPARES_LANE_STAGE and SPARES_TOP_STAGE name others (8_final and 10_status, say).
SPARES_LANE_STAGE ?= 9_spares
SPARES_TOP_STAGE ?= 11_spares
SPARES_LANE := $(LANE_DIR)/$(SPARES_LANE_STAGE)
SPARES_TOP := $(TOP_DIR)/$(SPARES_TOP_STAGE)
SPARES_CASES := tests/cases/spares
SPARES_EXPECT := bash $(SPARES_CASES)/expect.sh
SPARES_LANE_WORK := $(CHECKS_DIR)/spares/lane_$(SPARES_LANE_STAGE)
SPARES_TOP_WORK := $(CHECKS_DIR)/spares/top_$(SPARES_TOP_STAGE)

# Commands and the log lines that each one shows
SPARES_SCAN = python3 -B flow/checks/scan_shift.py --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS) \
  --simulator '$(SIM_FOURSTATE)'
SPARES_SCAN_SHOWN := spare cells|spare in use|legal spare|^scan [^:]*: (PASS|FAIL)$$
SPARES_LANE_CLOCK = FLOW_ROOT=$(CURDIR)/flow LANE_SPEF=$(CURDIR)/$(SPARES_LANE).spef LANE_SDC=$(CURDIR)/$(LANE_SDC) \
  $(PNR) flow/scripts/lane_clock.tcl
SPARES_LANE_CLOCK_SHOWN := ^measure: [0-9]+ (spare|flop)|no clock arrival|legal spare|^Error
SPARES_TAPS = $(TOP_CLOCK_ENV) TAP_SPEF=$(CURDIR)/$(SPARES_TOP).spef TAP_LIMIT=$(TAP_LIMIT) \
  $(PNR) flow/scripts/tap_arrivals.tcl
SPARES_TAPS_SHOWN := ^taps|^Error
SPARES_HOLD = $(TOP_CLOCK_ENV) $(PNR) flow/scripts/tap_hold.tcl
SPARES_HOLD_SHOWN := ^hold( buffers|: [^/])|^Error

# Netlist cases
$(SPARES_LANE_WORK)/%.v: $(SPARES_LANE).v $(SPARES_CASES)/add_spares.py
	python3 -B $(SPARES_CASES)/add_spares.py --netlist $< --module tsu_lane --case $* --out $@

$(SPARES_TOP_WORK)/%.v: $(SPARES_TOP).v $(SPARES_CASES)/add_spares.py
	python3 -B $(SPARES_CASES)/add_spares.py --netlist $< --module tsu --case $* --out $@

# Database cases
# $(call spares_database,SOURCE,TARGET,CASE)
define spares_database
	@mkdir -p $(dir $2)
	@SPARES_IN=$(CURDIR)/$1 SPARES_OUT=$(CURDIR)/$2 SPARES_CASE=$3 $(PNR) $(SPARES_CASES)/add_spares.tcl \
	  > $(basename $2)_database.log 2>&1 || { tail -10 $(basename $2)_database.log; exit 1; }
	@grep '^add_spares:' $(basename $2)_database.log
endef

$(SPARES_LANE_WORK)/%.odb: $(SPARES_LANE).odb $(SPARES_CASES)/add_spares.tcl
	$(call spares_database,$<,$@,$*)

$(SPARES_TOP_WORK)/%.odb: $(SPARES_TOP).odb $(SPARES_CASES)/add_spares.tcl
	$(call spares_database,$<,$@,$*)

.PHONY: check-spares-self-test spares-self-test-scan-lane spares-self-test-scan-top spares-self-test-clock-lane \
  spares-self-test-clock-top

# Run every self-test, then fail if any of them failed
SPARES_SELF_TESTS := spares-self-test-scan-lane spares-self-test-scan-top spares-self-test-clock-lane \
  spares-self-test-clock-top
check-spares-self-test:
	@failed=""; for test in $(SPARES_SELF_TESTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$test || failed="$$failed $$test"; done; \
	  if [ -n "$$failed" ]; then echo "spares: failed:$$failed"; exit 1; fi; \
	  echo "spares: every self-test passed on $(SPARES_LANE_STAGE) and $(SPARES_TOP_STAGE)"

# Shift the lane with unused spares, with a spare flop in use off the chains and with a spare
# whose input is open
spares-self-test-scan-lane: $(SPARES_LANE_WORK)/unused.v $(SPARES_LANE_WORK)/unstitched.v \
  $(SPARES_LANE_WORK)/floating.v $(SPARES_CASES)/expect.sh flow/checks/scan_shift.py $(CHECK_SCRIPTS)
	@failed=0; \
	$(SPARES_EXPECT) pass 'scan tsu_lane' 'unused spares' $(SPARES_LANE_WORK)/scan_unused.log \
	  '$(SPARES_SCAN_SHOWN)' '' \
	  $(SPARES_SCAN) --netlist $(SPARES_LANE_WORK)/unused.v --top tsu_lane --work $(SPARES_LANE_WORK)/scan_unused \
	  || failed=1; \
	$(SPARES_EXPECT) fail 'scan tsu_lane' 'a spare flop in use and off the chains' \
	  $(SPARES_LANE_WORK)/scan_unstitched.log '$(SPARES_SCAN_SHOWN)' 'spare in use on no chain: spare_g[0-9]+_sdfh_0$$' \
	  $(SPARES_SCAN) --netlist $(SPARES_LANE_WORK)/unstitched.v --top tsu_lane \
	  --work $(SPARES_LANE_WORK)/scan_unstitched || failed=1; \
	$(SPARES_EXPECT) fail 'scan tsu_lane' 'a spare NAND2 with an open input' $(SPARES_LANE_WORK)/scan_floating.log \
	  '$(SPARES_SCAN_SHOWN)' 'not a legal spare: spare_g[0-9]+_nand2_0 ' \
	  $(SPARES_SCAN) --netlist $(SPARES_LANE_WORK)/floating.v --top tsu_lane --work $(SPARES_LANE_WORK)/scan_floating \
	  || failed=1; \
	exit $$failed

# Shift the top with unused spares in the spine and the lanes, then with a spine spare flop in
# use off the chains
spares-self-test-scan-top: $(SPARES_TOP_WORK)/unused.v $(SPARES_TOP_WORK)/unstitched.v $(SPARES_LANE_WORK)/unused.v \
  $(SPARES_CASES)/expect.sh flow/checks/scan_shift.py $(CHECK_SCRIPTS)
	@failed=0; \
	$(SPARES_EXPECT) pass 'scan tsu' 'unused spares' $(SPARES_TOP_WORK)/scan_unused.log '$(SPARES_SCAN_SHOWN)' '' \
	  $(SPARES_SCAN) --netlist $(SPARES_TOP_WORK)/unused.v $(SPARES_LANE_WORK)/unused.v --top tsu \
	  --work $(SPARES_TOP_WORK)/scan_unused || failed=1; \
	$(SPARES_EXPECT) fail 'scan tsu' 'a spare flop in use and off the chains' $(SPARES_TOP_WORK)/scan_unstitched.log \
	  '$(SPARES_SCAN_SHOWN)' 'spare in use on no chain: spare_g[0-9]+_sdfh_0$$' \
	  $(SPARES_SCAN) --netlist $(SPARES_TOP_WORK)/unstitched.v $(SPARES_LANE_WORK)/unused.v --top tsu \
	  --work $(SPARES_TOP_WORK)/scan_unstitched || failed=1; \
	exit $$failed

# Measure the lane with unused spares and judge its figures, then measure a spare flop in use
# with its clock pin on a tie net and a spare whose input is open
spares-self-test-clock-lane: $(SPARES_LANE_WORK)/unused.odb $(SPARES_LANE_WORK)/unclocked.odb \
  $(SPARES_LANE_WORK)/floating.odb $(SPARES_LANE).spef $(SPARES_CASES)/expect.sh flow/scripts/lane_clock.tcl \
  flow/scripts/lane_figures.py
	@failed=0; \
	$(SPARES_EXPECT) pass 'lane clock' 'unused spares' $(SPARES_LANE_WORK)/clock_unused.log \
	  '$(SPARES_LANE_CLOCK_SHOWN)' '' LANE_DB=$(CURDIR)/$(SPARES_LANE_WORK)/unused.odb \
	  MEASURE_DIR=$(CURDIR)/$(SPARES_LANE_WORK)/measure_unused $(SPARES_LANE_CLOCK) || failed=1; \
	status=0; for figure in $(LANE_FIGURES); do \
	  python3 flow/scripts/lane_figures.py --measure $(SPARES_LANE_WORK)/measure_unused $$figure || status=1; done; \
	if [ $$status -eq 0 ]; then echo "self-test: lane figures passed on unused spares, as they must"; \
	else echo "self-test: lane figures failed on unused spares, which they must pass"; failed=1; fi; \
	$(SPARES_EXPECT) fail 'lane clock' 'a spare flop in use with its clock pin on a tie net' \
	  $(SPARES_LANE_WORK)/clock_unclocked.log '$(SPARES_LANE_CLOCK_SHOWN)' \
	  '^measure: spare in use spare_g[0-9]+_sdfh_0 has no clock arrival' \
	  LANE_DB=$(CURDIR)/$(SPARES_LANE_WORK)/unclocked.odb MEASURE_DIR=$(CURDIR)/$(SPARES_LANE_WORK)/measure_unclocked \
	  $(SPARES_LANE_CLOCK) || failed=1; \
	$(SPARES_EXPECT) fail 'lane clock' 'a spare NAND2 with an open input' $(SPARES_LANE_WORK)/clock_floating.log \
	  '$(SPARES_LANE_CLOCK_SHOWN)' '^measure: spare_g[0-9]+_nand2_0 is no legal spare' \
	  LANE_DB=$(CURDIR)/$(SPARES_LANE_WORK)/floating.odb MEASURE_DIR=$(CURDIR)/$(SPARES_LANE_WORK)/measure_floating \
	  $(SPARES_LANE_CLOCK) || failed=1; \
	exit $$failed

# Check the top taps, hold buffers and SLVT share with unused spine spares, then the hold and
# Vt script with a spine spare flop in use whose clock pin is on a tie net and with a spine
# spare whose input is open. The tap script measures the lanes' clock pins alone, which no
# spare reaches, and stays as release 1.1 built its clock tree with it.
spares-self-test-clock-top: $(SPARES_TOP_WORK)/unused.odb $(SPARES_TOP_WORK)/unclocked.odb \
  $(SPARES_TOP_WORK)/floating.odb $(SPARES_TOP).spef $(SPARES_CASES)/expect.sh flow/scripts/tap_arrivals.tcl \
  flow/scripts/tap_hold.tcl flow/scripts/lane_clock.tcl
	@failed=0; \
	$(SPARES_EXPECT) pass taps 'unused spares' $(SPARES_TOP_WORK)/taps_unused.log '$(SPARES_TAPS_SHOWN)' '' \
	  TAP_DB=$(CURDIR)/$(SPARES_TOP_WORK)/unused.odb $(SPARES_TAPS) || failed=1; \
	$(SPARES_EXPECT) pass hold 'unused spares' $(SPARES_TOP_WORK)/hold_unused.log '$(SPARES_HOLD_SHOWN)' '' \
	  HOLD_DB=$(CURDIR)/$(SPARES_TOP_WORK)/unused.odb $(SPARES_HOLD) || failed=1; \
	$(SPARES_EXPECT) fail hold 'a spare flop in use with its clock pin on a tie net' \
	  $(SPARES_TOP_WORK)/hold_unclocked.log '$(SPARES_HOLD_SHOWN)' \
	  '^hold: spare in use spare_g[0-9]+_sdfh_0 has no clock arrival' \
	  HOLD_DB=$(CURDIR)/$(SPARES_TOP_WORK)/unclocked.odb $(SPARES_HOLD) || failed=1; \
	$(SPARES_EXPECT) fail hold 'a spare NAND2 with an open input' $(SPARES_TOP_WORK)/hold_floating.log \
	  '$(SPARES_HOLD_SHOWN)' '^hold: spare_g[0-9]+_nand2_0 is no legal spare' \
	  HOLD_DB=$(CURDIR)/$(SPARES_TOP_WORK)/floating.odb $(SPARES_HOLD) || failed=1; \
	exit $$failed

# Run the scripts on the stages as built
# The figures of a spared build come out without spares and with them.
.PHONY: spares-scripts spares-scripts-scan spares-scripts-clock-lane spares-scripts-clock-top
spares-scripts:
	@failed=""; for test in spares-scripts-scan spares-scripts-clock-lane spares-scripts-clock-top; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$test || failed="$$failed $$test"; done; \
	  if [ -n "$$failed" ]; then echo "spares: failed:$$failed"; exit 1; fi; \
	  echo "spares: every check passed on $(SPARES_LANE_STAGE) and $(SPARES_TOP_STAGE)"

spares-scripts-scan: $(SPARES_LANE).v $(SPARES_TOP).v flow/checks/scan_shift.py $(CHECK_SCRIPTS)
	$(SPARES_SCAN) --netlist $(SPARES_LANE).v --top tsu_lane --work $(SPARES_LANE_WORK)/scan_built
	$(SPARES_SCAN) --netlist $(SPARES_TOP).v $(SPARES_LANE).v --top tsu --work $(SPARES_TOP_WORK)/scan_built

spares-scripts-clock-lane: $(SPARES_LANE).odb $(SPARES_LANE).spef flow/scripts/lane_clock.tcl flow/scripts/lane_figures.py
	@mkdir -p $(SPARES_LANE_WORK)
	@LANE_DB=$(CURDIR)/$(SPARES_LANE).odb MEASURE_DIR=$(CURDIR)/$(SPARES_LANE_WORK)/measure_built \
	  $(SPARES_LANE_CLOCK) > $(SPARES_LANE_WORK)/clock_built.log 2>&1 || \
	  { tail -20 $(SPARES_LANE_WORK)/clock_built.log; echo "spares: lane measure failed"; exit 1; }
	@grep -E '$(SPARES_LANE_CLOCK_SHOWN)' $(SPARES_LANE_WORK)/clock_built.log
	@status=0; for figure in $(LANE_FIGURES); do \
	  python3 flow/scripts/lane_figures.py --measure $(SPARES_LANE_WORK)/measure_built $$figure || status=1; \
	done; exit $$status

spares-scripts-clock-top: $(SPARES_TOP).odb $(SPARES_TOP).spef flow/scripts/tap_arrivals.tcl flow/scripts/tap_hold.tcl \
  flow/scripts/lane_clock.tcl
	@mkdir -p $(SPARES_TOP_WORK)
	@status=0; TAP_DB=$(CURDIR)/$(SPARES_TOP).odb $(SPARES_TAPS) > $(SPARES_TOP_WORK)/taps_built.log 2>&1 || status=1; \
	  grep -E '^(taps|tap |u_|clock_|insertion|skew)' $(SPARES_TOP_WORK)/taps_built.log; \
	  HOLD_DB=$(CURDIR)/$(SPARES_TOP).odb $(SPARES_HOLD) > $(SPARES_TOP_WORK)/hold_built.log 2>&1 || status=1; \
	  grep -E '^(hold|tap |u_|clock_|other)' $(SPARES_TOP_WORK)/hold_built.log; exit $$status
