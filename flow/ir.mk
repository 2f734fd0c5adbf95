# IR feed points and the IR share between levels

IR_TOP_DEF := $(BUILD)/tsu/layout/8_final.def
IR_LANE_REPORT := $(BUILD)/signoff/tsu_lane/report.json
IR_TOP_REPORT := $(BUILD)/signoff/tsu/report.json
IR_CASES := tests/cases/ir_share
IR_SELF_TEST := $(BUILD)/checks/ir_share

.PHONY: bump-sources ir-share ir-share-self-test

# Write the top's bump feed points
# The routed DEF is read as it stands and is no prerequisite, so that this target never
# starts a layout run. Rerun it after a change to the top's grid.
bump-sources: flow/scripts/bump_sources.py
	python3 -B flow/scripts/bump_sources.py --def $(IR_TOP_DEF) --out signoff/tsu.bumps.toml

# Check both levels' drops against their shares
ir-share: flow/scripts/ir_share.py
	python3 -B flow/scripts/ir_share.py --lane $(IR_LANE_REPORT) --top $(IR_TOP_REPORT)

# Pass on the passing case, then fail on an over-share top and on a missing report
ir-share-self-test: flow/scripts/ir_share.py $(IR_CASES)/pass/report.json $(IR_CASES)/fail/report.json
	@mkdir -p $(IR_SELF_TEST) && rm -f $(IR_SELF_TEST)/absent.json
	python3 -B flow/scripts/ir_share.py --lane $(IR_CASES)/pass/report.json --top $(IR_CASES)/pass/report.json
	@status=0; python3 -B flow/scripts/ir_share.py --lane $(IR_CASES)/pass/report.json \
	  --top $(IR_CASES)/fail/report.json > $(IR_SELF_TEST)/fail.log 2>&1 || status=$$?; \
	  cat $(IR_SELF_TEST)/fail.log; \
	  if [ $$status -eq 1 ] && grep -q '^ir share: VSS top drop 1.652% is over 1.5%' $(IR_SELF_TEST)/fail.log; then \
	    echo "self-test: ir share failed on the over-share top, as it must"; \
	  else echo "self-test: ir share did not fail on the over-share top"; exit 1; fi
	@status=0; python3 -B flow/scripts/ir_share.py --lane $(IR_CASES)/pass/report.json \
	  --top $(IR_SELF_TEST)/absent.json > $(IR_SELF_TEST)/absent.log 2>&1 || status=$$?; \
	  cat $(IR_SELF_TEST)/absent.log; \
	  if [ $$status -eq 1 ] && grep -q '^ir share: FAIL: .*absent.json' $(IR_SELF_TEST)/absent.log; then \
	    echo "self-test: ir share failed on a missing report, as it must"; \
	  else echo "self-test: ir share did not fail on a missing report"; exit 1; fi
