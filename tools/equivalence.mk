# EQUIVALENCE
# The netlist of the last placed database against the RTL, in functional mode. The reference is the RTL without
# the scan outputs, which only the netlist drives. The run folder is the real one behind build/, because the
# checker refuses paths through a link, and its inputs lie one folder below it.
EQUIVALENCE := eqcheck
EQUIVALENCE_VERSION := $(shell $(EQUIVALENCE) --version 2>/dev/null)
EQ_RUN = $(realpath $(BUILD))/equivalence
EQ_LIBERTY = $(foreach vt,$(VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
             $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: equivalence

equivalence: place
	@rm -rf $(EQ_RUN) && mkdir -p $(EQ_RUN)
	@STAGE_DB=$(BUILD)/place/$(TOP).odb NETLIST_OUT=$(EQ_RUN)/placed.v $(call layout,flow/netlist.tcl) > $(EQ_RUN)/netlist.log 2>&1
	@$(SYNTHESIS) ref --top $(TOP) --remove-port scan_out --all-boxes $(foreach lib,$(EQ_LIBERTY),--lib $(lib)) -o $(EQ_RUN)/reference.v $(RTL) > $(EQ_RUN)/reference.log 2>&1
	@$(PYTHON) tools/eqcheck_job.py --netlist $(EQ_RUN)/placed.v --reference $(EQ_RUN)/reference.v \
	  --stages $(realpath $(BUILD))/synth/stages --top $(TOP) --liberty $(EQ_LIBERTY) \
	  --clocks clk_core clk_line clk_ahb --run $(EQ_RUN)/run --threads $(THREADS)
	@cd $(EQ_RUN)/run && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, see $(EQ_RUN)/run/run.log"; exit 1; fi
