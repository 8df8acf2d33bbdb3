# KEY RESIDUE
# The final netlist loads a key, sends a frame on it and is then zeroized, in a second pass reset, and in a third
# zeroized again with the key load idle and no other command since the load. Each pass ends in a scan unload in
# which every bit of the key registers must be 0.
KEY_RESIDUE_DIR ?= $(BUILD)/key_residue
KEY_RESIDUE_NETLIST ?= $(FINAL)/$(TOP).v

.PHONY: key-residue

key-residue: finish
	@rm -rf $(KEY_RESIDUE_DIR) && mkdir -p $(KEY_RESIDUE_DIR)
	@$(PYTHON) scripts/scan_sim.py --key-residue --netlist $(KEY_RESIDUE_NETLIST) --chains $(SCAN_ORDER) \
	  --liberty $(SCAN_LIBERTY) --models $(foreach m,$(MACROS),$(PLATFORM_DIR)/verilog/$(m).v) --out $(KEY_RESIDUE_DIR)
	@cd $(KEY_RESIDUE_DIR) && $(call simulate,files.f,key_residue_tb) > sim.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|key residue|KEY RESIDUE)' sim.log | head -80; \
	  if [ $$status -ne 0 ] || ! grep -q '^KEY RESIDUE PASS' sim.log; then \
	    echo "key residue: failed (exit $$status), see $(KEY_RESIDUE_DIR)/sim.log"; exit 1; \
	  fi
