# Rebuild both levels to GDS and sign off

# Each level is built and then signed off. The lane that is signed off is release 1.4's, the
# spares on the routed lane of release 1.1. The top is the batch window placed on release 1.4's
# top, which is VERSION in metal on the spares of the status-copy ECO of release 1.3, on release
# 1.2's ERRORS ECO, which starts from the routed top of release 1.1. Scripts for measurements outside the sign-off command run last.
# A failing step does not stop the others, to list all misses in one run.
LANE_SIGNOFF := tsu_lane_spares
SIGNOFF_LANE_BUILD := finish-lane views-lane eq-lane spares-lane views-spares-lane
SIGNOFF_LANE_SCRIPTS := check-floorplan-lane measure-lane measure-lane-self-test lane-unchanged check-spares-lane \
  check-spares-xor-self-test check-spares-views check-spares-views-self-test
SIGNOFF_TOP_BUILD := finish-top eq-top eco-errors eco-status eq-status spares-top eq-spares eco-version eq-version \
  eco-order eq-order
SIGNOFF_TOP_SCRIPTS := check-floorplan-top errors-unchanged check-eco-status check-eco-status-self-test \
  check-spares-top check-eco-version check-version-base check-version-base-self-test check-eco-order \
  check-eco-order-self-test taps-top-routed taps-top-self-test hold-top-routed hold-top-self-test flat-timing \
  checks-order spares-scripts check-spares-self-test
SIGNOFF_LAST_SCRIPTS := eco-top-order check-eco-top-order ir-spread ir-spread-self-test ir-share ir-share-self-test \
  walk-proof walk-proof-self-test lane-pins-order lane-pins-order-self-test \
  signoff-frozen-function

# Options for each sign-off run, such as -j 8 or --release, and for one level
SIGNOFF_OPTIONS ?=
SIGNOFF_LANE_OPTIONS ?= $(SIGNOFF_OPTIONS)
SIGNOFF_TOP_OPTIONS ?= $(SIGNOFF_OPTIONS)

.PHONY: signoff
signoff:
	@failed=""; \
	run() { echo "make signoff: $$*"; "$$@" || failed="$$failed $$1 $${*: -1}"; }; \
	for step in $(SIGNOFF_LANE_BUILD) $(SIGNOFF_LANE_SCRIPTS); do run $(MAKE) --no-print-directory $$step; done; \
	run signoff run signoff/$(LANE_SIGNOFF).toml $(SIGNOFF_LANE_OPTIONS); \
	for step in $(SIGNOFF_TOP_BUILD) $(SIGNOFF_TOP_SCRIPTS); do run $(MAKE) --no-print-directory $$step; done; \
	run signoff run signoff/$(TOP_SIGNOFF).toml $(SIGNOFF_TOP_OPTIONS); \
	for step in $(SIGNOFF_LAST_SCRIPTS); do run $(MAKE) --no-print-directory $$step; done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi; \
	echo "make signoff: PASS"

# Function checks of the frozen top
# CI judges the latest ECO copy, so the bench, mutants and coverage of the frozen RTL run here.
.PHONY: signoff-frozen-function
signoff-frozen-function:
	signoff run signoff/tsu.toml --only lock,design,bench,mutants,coverage $(SIGNOFF_OPTIONS) \
	  --out $(BUILD)/signoff/tsu-function
