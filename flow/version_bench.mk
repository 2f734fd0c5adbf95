# Runs of the version copy's bench outside sign-off

VERSION_COINCIDE_TESTS := status_reg reg_reset errors short random
VERSION_COINCIDE_RUNS := $(addprefix version-bench-coincide-,$(VERSION_COINCIDE_TESTS))

.PHONY: version-bench-long version-bench-scan version-bench-coincide $(VERSION_COINCIDE_RUNS)

version-bench-long: version-bench-scan version-bench-coincide

# Scan shift moves the chains of the final netlist in the netlist runs, so this stays out of the
# sign-off runs
version-bench-scan: $(VERSION_BENCH)
	$(call version_bench_run,version_scan,)

# Whole tests with every clk_reg edge on a clk edge. The core reset tests stay out, because
# some of their cases move rst_n at a fixed time after a clk_reg edge, which then falls on a
# clk edge, where the bench and the design may see the pin at different edges.
version-bench-coincide: $(VERSION_COINCIDE_RUNS)

$(VERSION_COINCIDE_RUNS): version-bench-coincide-%: $(VERSION_BENCH)
	$(call version_bench_run,$*,+coincide=1 $(if $(filter random,$*),+seed=2 +rounds=3))
