# Simulator command lines

# The check scripts in flow/checks fill in {files}, a file list, and {top}, the testbench module.
# All runs are four-state from an unknown start.
SIM_FOURSTATE = poppy sim --threads $(THREADS) --seed 1 -f {files} --top {top}
