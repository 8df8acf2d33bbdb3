# STATIC IR DROP
# Each grade has its own check: functional power comes from the power report of that grade's sign-off run on the
# same layout (IR_SIGNOFF_RUN), and the macros count at the grade's macro_mw. Shift activity comes from a window of
# the scan shift simulation, which both grades share.
IR_GRADE ?= $(GRADE)
IR_CONFIG = $(call grade_config,$(IR_GRADE))
IR_DIR ?= $(BUILD)/ir_$(IR_GRADE)
IR_SIGNOFF_RUN ?= $(call grade_signoff_out,$(IR_GRADE))
IR_SHIFT_DIR := $(BUILD)/ir_shift_sim
IR_SHIFT_VCD := $(IR_SHIFT_DIR)/shift.vcd
IR_LIBERTY := $(filter-out %FAKE.lib,$(foreach vt,$(VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_*))) \
              $(foreach m,$(MACROS),$(SHARED_BUILD)/lib/$(m).lib)


ir_check = $(PYTHON) scripts/ir_check.py --settings flow/settings.tcl --def $(BUILD)/floorplan/$(TOP).def \
  --db $(FINAL)/$(TOP).odb --netlist $(FINAL)/$(TOP).v --spef $(FINAL)/$(TOP).spef \
  --power $(IR_SIGNOFF_RUN)/power/instances.tsv --config $(IR_CONFIG) \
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

ir-check: $(IR_SHIFT_VCD) $(foreach m,$(MACROS),$(SHARED_BUILD)/lib/$(m).lib)
	$(ir_check)

ir-check-%:
	@$(MAKE) --no-print-directory ir-check IR_GRADE=$*

# The hand-off takes the reports of each grade's last run while they are newer than the layout and that grade's
# power report.
define ir_report_rule
$(BUILD)/ir_$(1)/ir_check.rpt: $(FINAL)/$(TOP).odb $(FINAL)/$(TOP).v $(FINAL)/$(TOP).spef $(call grade_config,$(1)) \
  $(call grade_signoff_out,$(1))/power/instances.tsv scripts/ir_check.py scripts/ir_check.tcl $(IR_SHIFT_VCD) \
  $(foreach m,$(MACROS),$(SHARED_BUILD)/lib/$(m).lib)
	@$$(MAKE) --no-print-directory ir-check IR_GRADE=$(1)
endef
$(foreach grade,$(GRADES),$(eval $(call ir_report_rule,$(grade))))

# DROP BEFORE ROUTING
# The functional drop of one stage's database at 1.25 times the flow's power estimate of that stage (make
# power-estimate POWER_STAGE=cts first), with the slice's bumps in both phases, to judge a layout before routing.
.PHONY: ir-estimate

ir-estimate:
	$(PYTHON) scripts/ir_check.py --settings flow/settings.tcl --def $(BUILD)/floorplan/$(TOP).def \
	  --db $(POWER_DB) --netlist $(POWER_DIR)/$(TOP).v --power $(POWER_DIR)/instances.tsv --config $(POWER_CONFIG) \
	  --liberty $(IR_LIBERTY) --tool "$(call layout,scripts/ir_check.tcl)" --out $(POWER_DIR)/ir
