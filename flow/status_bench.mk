# Runs of the status copy's bench outside sign-off

STATUS_POWER_ON_SEEDS := 1 2 3 4 5 6 7 8
STATUS_POWER_ON_RUNS := $(addprefix status-bench-power-on-,$(STATUS_POWER_ON_SEEDS))

.PHONY: status-bench-long status-bench-reg-hold status-bench-scan status-bench-errors-scan \
  status-bench-saturate status-bench-power-on $(STATUS_POWER_ON_RUNS)

status-bench-long: status-bench-reg-hold status-bench-scan status-bench-errors-scan status-bench-saturate \
  status-bench-power-on

# Register resets of 30 clk_reg cycles in mid-traffic, the same cases that reg_reset runs
status-bench-reg-hold: $(STATUS_BENCH)
	$(call status_bench_run,errors_reg_hold,)

# Scan shift moves the chains of the final netlist in the netlist runs, so these stay out of
# the sign-off runs
status-bench-scan: $(STATUS_BENCH)
	$(call status_bench_run,status_scan,)

status-bench-errors-scan: $(STATUS_BENCH)
	$(call status_bench_run,errors_scan,)

# ERRORS.COUNT past 0xFFFF through the status copy
status-bench-saturate: $(STATUS_BENCH)
	$(call status_bench_run,errors_saturate,)

# The power-on reset read from its first cycle, from the random start of each simulator seed.
# The simulator starts every flop at 0 unless told to draw the start. The runs share a log
# name, so they run one after the other.
status-bench-power-on: $(STATUS_POWER_ON_RUNS)

.NOTPARALLEL: status-bench-power-on

$(STATUS_POWER_ON_RUNS): status-bench-power-on-%: $(STATUS_BENCH)
	$(call status_bench_run,status_power_on,+verilator+rand+reset+2 +verilator+seed+$*)
