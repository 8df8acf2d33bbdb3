# RESET SIMULATION
# The final netlist and the RTL each start with every register unknown and must come out of the three resets with
# their control outputs known. Every flop with a synchronous reset that a bank clock gate drives must be known as
# well. The netlist run finds those flops in its own netlist, and the RTL run takes them from the synthesized
# netlist, whose register names are the RTL's. The macro models and the cell models built from Liberty are written
# beside the log. RESET_SIM_MIN_GATED is the fewest such flops that a run accepts (0 for a netlist without bank
# gates).
RESET_SIM_DIR ?= $(BUILD)/reset_sim
RESET_SIM_NETLIST ?= $(FINAL)/$(TOP).v
RESET_SIM_RTL_DIR ?= $(BUILD)/reset_sim_rtl
RESET_SIM_REGISTERS ?= $(NETLIST)
RESET_SIM_MIN_GATED ?= 1
RESET_SIM_FLAGS = --liberty $(SCAN_LIBERTY) --models $(foreach m,$(MACROS),$(PLATFORM_DIR)/verilog/$(m).v) \
  --bench tests/reset_sim/reset_sim_tb.sv --top $(TOP) --min-gated $(RESET_SIM_MIN_GATED)

# $(1) is the run's folder.
define reset_sim_run
@cd $(1) && $(call simulate,files.f,reset_sim_tb) > sim.log 2>&1; status=$$?; \
  grep -E '^(ERROR|reset sim|RESET SIM)' sim.log | head -40; \
  if [ $$status -ne 0 ] || ! grep -q '^RESET SIM PASS' sim.log; then \
    echo "reset sim: failed (exit $$status), see $(1)/sim.log"; exit 1; \
  fi
endef

.PHONY: reset-sim reset-sim-rtl

reset-sim: finish
	@rm -rf $(RESET_SIM_DIR) && mkdir -p $(RESET_SIM_DIR)
	@$(PYTHON) scripts/reset_sim.py --netlist $(RESET_SIM_NETLIST) $(RESET_SIM_FLAGS) --out $(RESET_SIM_DIR)
	$(call reset_sim_run,$(RESET_SIM_DIR))

reset-sim-rtl: synth
	@rm -rf $(RESET_SIM_RTL_DIR) && mkdir -p $(RESET_SIM_RTL_DIR)
	@$(PYTHON) scripts/reset_sim.py --rtl $(RTL) --registers-from $(RESET_SIM_REGISTERS) $(RESET_SIM_FLAGS) \
	  --out $(RESET_SIM_RTL_DIR)
	$(call reset_sim_run,$(RESET_SIM_RTL_DIR))

# RESET RUNS FROM A RANDOM START
# The bench's reset runs on the RTL, with every flop of the design starting from random values. Each run and seed
# draws its own start. The clock gate model and the corrected macro models come from the same script as above.
RESET_RANDOM_DIR ?= $(BUILD)/reset_random
RESET_RANDOM_RUNS := reset_min reset_core reset_line reset_ahb
RESET_RANDOM_SEEDS := 1 2 3
BENCH_FILES := tb/dstx_tb_crypto_pkg.sv tb/dstx_tb_line_pkg.sv tb/dstx_tb_rx_pkg.sv tb/dstx_tb_sb_pkg.sv tb/alcor_dstx_tb.sv

.PHONY: reset-random

reset-random:
	@rm -rf $(RESET_RANDOM_DIR) && mkdir -p $(RESET_RANDOM_DIR)
	@$(PYTHON) scripts/reset_sim.py --rtl $(RTL) --models-only \
	  --liberty $(SCAN_LIBERTY) --models $(foreach m,$(MACROS),$(PLATFORM_DIR)/verilog/$(m).v) --out $(RESET_RANDOM_DIR) > /dev/null
	@printf '%s\n' $(abspath $(RESET_RANDOM_DIR)/cells.v $(foreach m,$(MACROS),$(RESET_RANDOM_DIR)/$(m).v) $(RTL) $(BENCH_FILES)) \
	  > $(RESET_RANDOM_DIR)/bench.f
	@failed=0; index=0; \
	for run in $(RESET_RANDOM_RUNS); do \
	  index=$$((index + 1)); \
	  for seed in $(RESET_RANDOM_SEEDS); do \
	    start=$$((10 * seed + index)); log=$(RESET_RANDOM_DIR)/$$run.$$start.log; \
	    $(call simulate_random_start,$(RESET_RANDOM_DIR)/bench.f,alcor_dstx_tb,$$start,$(TOP),+test=$$run) > $$log 2>&1; \
	    status=$$?; result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    echo "reset random: $$run start $$start: $${result:-no verdict} (exit $$status)"; \
	    if [ $$status -ne 0 ] || [ "$$result" != "BENCH PASS" ] || grep -q '^ERROR' $$log; then failed=1; fi; \
	  done; \
	done; \
	[ $$failed -eq 0 ] || { echo "reset random: failed, see $(RESET_RANDOM_DIR)"; exit 1; }
