# SIMULATION
# The four-state simulator runs the project's own netlist benches (scan shift and reset) and the bench's reset runs
# from a random start.
SIMULATOR := poppy
SIMULATOR_VERSION := $(shell $(SIMULATOR) --version 2>/dev/null)

simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 -nospecify --threads 4 --build-threads 4

# The same simulator starts the design module $(4) from random two-state flop values drawn with seed $(3), for the
# bench's own runs on the RTL. $(5) holds the plusargs. The design's own assertions are dropped in these runs: they
# state what a unit does once it has been reset, and a random start breaks them in the cycles before the first
# reset reaches the unit. The bench's runs from reset keep them.
simulate_random_start = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) --two-state=random:$(3) --two-state-module $(4) \
  --two-state-no-assert --threads 4 --build-threads 4 --cache $(dir $(1))cache $(5)

# The power estimate runs the bench's workload on a stage's netlist in two states, with the design module $(3) started
# from random flop values as in the bench's own runs, because in four states the nets behind never-written SRAM
# words and unreset flops stay unknown and count no toggles. The activity of every net and pin below the scope $(4)
# is written to the SAIF file $(5).
simulate_activity = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 --two-state=random:1 --two-state-module $(3) \
  --two-state-fast -nospecify --threads 4 --build-threads 4 --activity $(5) --activity-scope $(4)
