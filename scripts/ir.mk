# STATIC IR DROP
# Functional power comes from sign-off's power report of the same layout, so ir-check follows a sign-off run
# (IR_SIGNOFF_RUN). Shift activity comes from a window of the scan shift simulation.
IR_DIR ?= $(BUILD)/ir
IR_SIGNOFF_RUN ?= $(BUILD)/signoff/$(TOP)
IR_SHIFT_DIR := $(IR_DIR)/shift_sim
IR_SHIFT_VCD := $(IR_SHIFT_DIR)/shift.vcd
IR_LIBERTY := $(filter-out %FAKE.lib,$(foreach vt,$(VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_*))) \
              $(foreach m,$(MACROS),$(BUILD)/lib/$(m).lib)

IR_INPUTS := $(FINAL)/$(TOP).odb $(FINAL)/$(TOP).v $(FINAL)/$(TOP).spef \
  $(IR_SIGNOFF_RUN)/power/instances.tsv scripts/ir_check.py scripts/ir_check.tcl

ir_check = $(PYTHON) scripts/ir_check.py --settings flow/settings.tcl --def $(BUILD)/floorplan/$(TOP).def \
  --db $(FINAL)/$(TOP).odb --netlist $(FINAL)/$(TOP).v --spef $(FINAL)/$(TOP).spef \
  --power $(IR_SIGNOFF_RUN)/power/instances.tsv --config signoff/$(TOP).common.toml \
  --vcd $(IR_SHIFT_VCD) --scope scan_sim_tb/dut --sdc constraints/shift.sdc --liberty $(IR_LIBERTY) \
  --tool "$(call layout,scripts/ir_check.tcl)" --out $(IR_DIR)

.PHONY: ir-check ir-shift-vcd

# The scan shift bench with the dump window inside it.
$(IR_SHIFT_VCD): $(SCAN_SIM_DIR)/scan_sim_tb.sv scripts/ir_check.sv
	@mkdir -p $(IR_SHIFT_DIR)
	@$(PYTHON) -c "import sys; text = open(sys.argv[1]).read(); at = text.rstrip().rfind('endmodule'); \
	  open(sys.argv[2], 'w').write(text[:at] + '  ir_shift_window window ();\n\nendmodule\n')" \
	  $(SCAN_SIM_DIR)/scan_sim_tb.sv $(IR_SHIFT_DIR)/scan_sim_tb.sv
	@grep -v scan_sim_tb.sv $(SCAN_SIM_DIR)/files.f > $(IR_SHIFT_DIR)/files.f
	@echo $(CURDIR)/scripts/ir_check.sv >> $(IR_SHIFT_DIR)/files.f
	@echo $(abspath $(IR_SHIFT_DIR))/scan_sim_tb.sv >> $(IR_SHIFT_DIR)/files.f
	cd $(IR_SHIFT_DIR) && $(call simulate,files.f,scan_sim_tb) > sim.log 2>&1
	@test -s $@

$(SCAN_SIM_DIR)/scan_sim_tb.sv:
	$(MAKE) scan-sim

ir-shift-vcd: $(IR_SHIFT_VCD)

ir-check: $(IR_SHIFT_VCD) $(foreach m,$(MACROS),$(BUILD)/lib/$(m).lib)
	$(ir_check)

# The hand-off takes the reports of the last run while they are newer than the layout and its power report.
$(IR_DIR)/ir_check.rpt: $(IR_INPUTS) $(IR_SHIFT_VCD) $(foreach m,$(MACROS),$(BUILD)/lib/$(m).lib)
	$(ir_check)
