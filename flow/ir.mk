# IR feed points and the IR share between levels

IR_TOP_DEF := $(TOP_ROUTED).def
IR_LANE_REPORT := $(BUILD)/signoff/tsu_lane_spares/report.json
IR_TOP_REPORT := $(BUILD)/signoff/$(TOP_SIGNOFF)/report.json
IR_CASES := tests/cases/ir_share
IR_SELF_TEST := $(BUILD)/checks/ir_share

.PHONY: bump-sources ir-share ir-share-self-test

# Write the top bump feed points
# The routed DEF is read as it stands and is not a prerequisite, to keep this target from
# starting a layout run. Rerun it after a change to the top grid.
bump-sources: flow/scripts/bump_sources.py
	python3 -B flow/scripts/bump_sources.py --def $(IR_TOP_DEF) --out signoff/tsu.bumps.toml

# Check the drop of each level against its share
# The top drop is taken from the spread check, because the sign-off check draws each lane at
# one node (see ir-spread below).
ir-share: flow/scripts/ir_share.py
	python3 -B flow/scripts/ir_share.py --lane $(IR_LANE_REPORT) --top-spread $(BUILD)/checks/ir_spread

# Pass the passing case, then fail an over-share top, a top over its share with the sum inside
# 2%, and a missing report
ir-share-self-test: flow/scripts/ir_share.py $(IR_CASES)/pass/report.json $(IR_CASES)/fail/report.json \
  $(IR_CASES)/top_over/report.json
	@mkdir -p $(IR_SELF_TEST) && rm -f $(IR_SELF_TEST)/absent.json
	python3 -B flow/scripts/ir_share.py --lane $(IR_CASES)/pass/report.json --top $(IR_CASES)/pass/report.json
	@status=0; python3 -B flow/scripts/ir_share.py --lane $(IR_CASES)/pass/report.json \
	  --top $(IR_CASES)/fail/report.json > $(IR_SELF_TEST)/fail.log 2>&1 || status=$$?; \
	  cat $(IR_SELF_TEST)/fail.log; \
	  if [ $$status -eq 1 ] && grep -q '^ir share: VSS top drop 1.652% is over 1.5%' $(IR_SELF_TEST)/fail.log; then \
	    echo "self-test: ir share failed on the over-share top, as it must"; \
	  else echo "self-test: ir share did not fail on the over-share top"; exit 1; fi
	@status=0; python3 -B flow/scripts/ir_share.py --lane $(IR_CASES)/pass/report.json \
	  --top $(IR_CASES)/top_over/report.json > $(IR_SELF_TEST)/top_over.log 2>&1 || status=$$?; \
	  cat $(IR_SELF_TEST)/top_over.log; \
	  if [ $$status -eq 1 ] && grep -q '^ir share: VSS top drop 1.550% is over 1.5%' $(IR_SELF_TEST)/top_over.log \
	    && grep -qE '^VSS .* 1.962 +over top' $(IR_SELF_TEST)/top_over.log; then \
	    echo "self-test: ir share failed on a top over 1.5% with the sum inside 2%, as it must"; \
	  else echo "self-test: ir share did not fail on a top over 1.5% with the sum inside 2%"; exit 1; fi
	@status=0; python3 -B flow/scripts/ir_share.py --lane $(IR_CASES)/pass/report.json \
	  --top $(IR_SELF_TEST)/absent.json > $(IR_SELF_TEST)/absent.log 2>&1 || status=$$?; \
	  cat $(IR_SELF_TEST)/absent.log; \
	  if [ $$status -eq 1 ] && grep -q '^ir share: FAIL: .*absent.json' $(IR_SELF_TEST)/absent.log; then \
	    echo "self-test: ir share failed on a missing report, as it must"; \
	  else echo "self-test: ir share did not fail on a missing report"; exit 1; fi

# Static top drop with each lane's current drawn at its landings
# The sign-off check draws the current of a lane at one node, which it ties to the middle of
# each lane M5 pin (see Oleaster-TSU design plan, "IR drop"). This check solves the same grid
# with the same solver, bumps, resistances and cell power, and draws at each contracted landing
# the current that the lane's own sign-off IR run puts through it, scaled to the lane power of
# the top's run. It reads the power report of a top sign-off run and the lane's IR run.
IR_SPREAD_DIR := $(BUILD)/checks/ir_spread
IR_SPREAD_DEF ?= $(TOP_ROUTED).def
IR_SPREAD_SOURCES ?= signoff/tsu.bumps.toml
IR_SPREAD_POWER ?= $(BUILD)/signoff/$(TOP_SIGNOFF)/power/instances.tsv
IR_SPREAD_LANE_REPORT ?= $(IR_LANE_REPORT)
IR_SPREAD_LANE_IR ?= $(dir $(IR_SPREAD_LANE_REPORT))ir
IR_SPREAD_MODEL ?= spread
IR_SPREAD_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(LANE_VIEW_DIR)/tsu_lane.lef
IR_SPREAD_CASES := tests/cases/ir_spread
IR_SPREAD_ENV = IR_VOLTS=0.7 IR_LANE_MASTER=tsu_lane IR_LANE_MODEL=$(IR_SPREAD_MODEL) \
  IR_LIMIT_PCT=$$(sed -n 's/^ir_drop_pct *= *//p' signoff/tsu.limits.toml) \
  IR_LANE_MW=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(IR_SPREAD_LANE_REPORT)) \
  IR_LEFS="$(IR_SPREAD_LEFS)" IR_POWER=$(IR_SPREAD_POWER)

.PHONY: ir-spread ir-spread-self-test ir-landings

# Take each landing's current from the lane's own IR run
ir-landings: flow/scripts/landing_currents.py flow/scripts/landing_points.py
	@mkdir -p $(IR_SPREAD_DIR)
	@for net in VDD VSS; do \
	  python3 -B flow/scripts/landing_currents.py --net $$net --ir $(IR_SPREAD_LANE_IR) \
	    --report $(IR_SPREAD_LANE_REPORT) --out $(IR_SPREAD_DIR)/$$net.landings.csv || exit 1; \
	done

# Solve both rails in parallel and fail if either exceeds the top share
ir-spread: flow/scripts/ir_spread.tcl ir-landings
	@test -s $(IR_SPREAD_POWER) || { echo "ir spread: no power report $(IR_SPREAD_POWER); run the top's sign-off power check first"; exit 1; }
	@for net in VDD VSS; do \
	  $(IR_SPREAD_ENV) IR_DEF=$(IR_SPREAD_DEF) IR_NET=$$net IR_SOURCES=$(IR_SPREAD_SOURCES) \
	    IR_LANDINGS=$(IR_SPREAD_DIR)/$$net.landings.csv IR_OUT=$(IR_SPREAD_DIR)/$$net \
	    openroad -no_splash -no_init -threads 1 -exit flow/scripts/ir_spread.tcl \
	    > $(IR_SPREAD_DIR)/$$net.log 2>&1 & \
	done; wait
	@status=0; for net in VDD VSS; do \
	  grep -E '^ir spread: (.* landings of|.*worst|.*limit)' $(IR_SPREAD_DIR)/$$net.log; \
	  grep -qE "^ir spread: $$net drop .*: PASS$$" $(IR_SPREAD_DIR)/$$net.log || status=1; \
	done; exit $$status

# Check that a rail fed at one bump fails, and a top without the stacks of the return band
ir-spread-self-test: flow/scripts/ir_spread.tcl $(IR_SPREAD_CASES)/one_bump.toml $(IR_SPREAD_CASES)/remove_band.py ir-landings
	@status=0; $(IR_SPREAD_ENV) IR_DEF=$(IR_SPREAD_DEF) IR_NET=VDD IR_SOURCES=$(IR_SPREAD_CASES)/one_bump.toml \
	  IR_LANDINGS=$(IR_SPREAD_DIR)/VDD.landings.csv IR_OUT=$(IR_SPREAD_DIR)/self_test openroad -no_splash \
	  -no_init -threads 1 -exit flow/scripts/ir_spread.tcl > $(IR_SPREAD_DIR)/self_test.log 2>&1 || status=$$?; \
	  grep -E '^ir spread: .*limit' $(IR_SPREAD_DIR)/self_test.log; \
	  if [ $$status -eq 1 ] && grep -qE '^ir spread: VDD drop .*: FAIL$$' $(IR_SPREAD_DIR)/self_test.log; then \
	    echo "self-test: ir spread failed with one bump a rail, as it must"; \
	  else echo "self-test: ir spread did not fail with one bump a rail"; exit 1; fi
	python3 -B $(IR_SPREAD_CASES)/remove_band.py --def $(IR_SPREAD_DEF) --out $(IR_SPREAD_DIR)/no_band.def
	@status=0; $(IR_SPREAD_ENV) IR_DEF=$(IR_SPREAD_DIR)/no_band.def IR_NET=VDD IR_SOURCES=$(IR_SPREAD_SOURCES) \
	  IR_LANDINGS=$(IR_SPREAD_DIR)/VDD.landings.csv IR_OUT=$(IR_SPREAD_DIR)/no_band openroad -no_splash \
	  -no_init -threads 1 -exit flow/scripts/ir_spread.tcl > $(IR_SPREAD_DIR)/no_band.log 2>&1 || status=$$?; \
	  grep -E '^ir spread: .*(without a stack|limit)' $(IR_SPREAD_DIR)/no_band.log; \
	  if [ $$status -eq 1 ] && grep -qE '^ir spread: VDD drop .*: FAIL$$' $(IR_SPREAD_DIR)/no_band.log; then \
	    echo "self-test: ir spread failed without the stacks of the return band, as it must"; \
	  else echo "self-test: ir spread did not fail without the stacks of the return band"; exit 1; fi
