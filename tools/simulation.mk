# SIMULATION
# The four-state simulator runs the project's own netlist benches: scan shift and reset.
SIMULATOR := poppy
SIMULATOR_VERSION := $(shell $(SIMULATOR) --version 2>/dev/null)

simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 -nospecify --threads 4 --build-threads 4
