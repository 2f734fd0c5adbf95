# Proofs of the lane walk's WALK terms

# Two mutants of tsu_lane_walk, the WALK term of read_issue or of level_end stuck at 1,
# survive the bench. The walk proof shows that neither changes a register of the lane: the
# first equals the original term after the first reset, and where the second differs, the
# counts that it loads equal their held values. It assumes E1 and E2 of the compare, which the
# compare proof shows, and E3, that the compare and the node queue are idle outside WALK,
# which is not proved. The self-test plants a fault in batch_end, which the proof must find.
FORMAL_DIR := $(BUILD)/formal/walk
FORMAL_CASES := tests/formal/walk

.PHONY: walk-proof walk-proof-self-test

# $(call formal_job,RTL,PROPS,NAME,DIR): the RTL module with the properties before its endmodule
define formal_job
	@rm -rf $4
	@mkdir -p $4
	@head -n -1 $1 > $4/$3_proof.sv
	@grep -qx 'endmodule' $1
	@cat $2 >> $4/$3_proof.sv
	@printf '\nendmodule\n' >> $4/$3_proof.sv
	@cp $(FORMAL_CASES)/stubs.sv $(FORMAL_CASES)/$3.sby $4/
endef

# $(call formal_run,DIR,NAME): prove and cover, and pass only on both
define formal_run
	@echo "walk proof: $2 started at $$(date +%T)"
	@cd $1 && { sby -f $2.sby prove > prove.log 2>&1; sby -f $2.sby cover > cover.log 2>&1; true; }
	@grep -h -e 'DONE' -e 'Assert failed' -e 'reached cover' -e 'Unreached cover' $1/prove.log $1/cover.log | sed 's/^SBY [0-9:]* //'
	@grep -q 'DONE (PASS' $1/prove.log && grep -q 'successful proof by k-induction' $1/prove.log \
	  && grep -q 'DONE (PASS' $1/cover.log && ! grep -q 'Unreached cover' $1/cover.log \
	  || { echo "walk proof: $2 FAIL, see $1"; exit 1; }
	@echo "walk proof: $2 PASS"
endef

walk-proof: rtl/tsu_lane_walk.sv rtl/tsu_lane_compare.sv $(wildcard $(FORMAL_CASES)/*)
	$(call formal_job,rtl/tsu_lane_compare.sv,$(FORMAL_CASES)/compare_props.svh,compare,$(FORMAL_DIR)/compare)
	$(call formal_run,$(FORMAL_DIR)/compare,compare)
	$(call formal_job,rtl/tsu_lane_walk.sv,$(FORMAL_CASES)/walk_props.svh,walk,$(FORMAL_DIR)/walk)
	$(call formal_run,$(FORMAL_DIR)/walk,walk)

# End a batch early at level 2 in a copy of the walk
walk-proof-self-test: rtl/tsu_lane_walk.sv $(wildcard $(FORMAL_CASES)/*)
	@mkdir -p $(FORMAL_DIR)/self_test
	@sed 's/assign batch_end       = level_end & (level_leaf | (write_count == 9.d0));/assign batch_end       = level_end \& (level_leaf | (write_count == 9'"'"'d0) | (level == 4'"'"'d2));/' \
	  rtl/tsu_lane_walk.sv > $(FORMAL_DIR)/self_test/tsu_lane_walk.sv
	@grep -q "(level == 4'd2));" $(FORMAL_DIR)/self_test/tsu_lane_walk.sv || { echo "self-test: the fault could not be planted"; exit 1; }
	$(call formal_job,$(FORMAL_DIR)/self_test/tsu_lane_walk.sv,$(FORMAL_CASES)/walk_props.svh,walk,$(FORMAL_DIR)/self_test/walk)
	@status=0; $(MAKE) --no-print-directory walk-proof-run-self-test > $(FORMAL_DIR)/self_test/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'Assert failed in tsu_lane_walk: p_read_issue' $(FORMAL_DIR)/self_test/walk/prove.log; then \
	  echo "self-test: walk proof failed on a batch that ends early, as it must"; \
	else echo "self-test: walk proof did not fail on a batch that ends early"; exit 1; fi

.PHONY: walk-proof-run-self-test
walk-proof-run-self-test:
	$(call formal_run,$(FORMAL_DIR)/self_test/walk,walk)
