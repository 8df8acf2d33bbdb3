# RESET SIMULATION
# The final netlist starts with every register unknown and must come out of the three resets with its control
# outputs known. The macro models and the cell models built from Liberty are written beside the log.
RESET_SIM_DIR ?= $(BUILD)/reset_sim
RESET_SIM_NETLIST ?= $(FINAL)/$(TOP).v

.PHONY: reset-sim

reset-sim: finish
	@rm -rf $(RESET_SIM_DIR) && mkdir -p $(RESET_SIM_DIR)
	@$(PYTHON) scripts/reset_sim.py --netlist $(RESET_SIM_NETLIST) --bench tests/reset_sim/reset_sim_tb.sv \
	  --liberty $(SCAN_LIBERTY) --models $(foreach m,$(MACROS),$(PLATFORM_DIR)/verilog/$(m).v) --out $(RESET_SIM_DIR)
	@cd $(RESET_SIM_DIR) && $(call simulate,files.f,reset_sim_tb) > sim.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|reset sim|RESET SIM)' sim.log | head -40; \
	  if [ $$status -ne 0 ] || ! grep -q '^RESET SIM PASS' sim.log; then \
	    echo "reset sim: failed (exit $$status), see $(RESET_SIM_DIR)/sim.log"; exit 1; \
	  fi
