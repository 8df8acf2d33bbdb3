# EQUIVALENCE
# The proof is split in two, both in functional mode: the synthesized netlist against the RTL, guided by the inner
# stages of synthesis, then the placed netlist against the synthesized one, register by register. One proof of the
# placed netlist against the RTL found no pairing of registers, because the scan step adds lockup latches and clock
# gate clones that the RTL lacks. The checker refuses paths through a link, so the run folder is the real one.
EQUIVALENCE := eqcheck
EQUIVALENCE_VERSION := $(shell $(EQUIVALENCE) --version 2>/dev/null)
EQ_RUN = $(realpath $(BUILD))/equivalence
EQ_LIBERTY = $(foreach vt,$(VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
             $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQ_CLOCKS := clk_core clk_line clk_ahb
EQ_JOB = $(PYTHON) tools/eqcheck_job.py $(1) --top $(TOP) --liberty $(EQ_LIBERTY) --clocks $(EQ_CLOCKS) \
  --boxes $(EQ_RUN)/reference.v.boxes --threads $(THREADS) --run $(EQ_RUN)/$(1)

.PHONY: equivalence

equivalence: place
	@rm -rf $(EQ_RUN) && mkdir -p $(EQ_RUN)
	@STAGE_DB=$(BUILD)/place/$(TOP).odb NETLIST_OUT=$(EQ_RUN)/placed.v $(call layout,flow/netlist.tcl) > $(EQ_RUN)/netlist.log 2>&1
	@$(SYNTHESIS) ref --top $(TOP) --all-boxes $(foreach lib,$(EQ_LIBERTY),--lib $(lib)) -o $(EQ_RUN)/reference.v \
	  --findings $(EQ_RUN)/findings.txt $(RTL) > $(EQ_RUN)/reference.log 2>&1
	@$(call EQ_JOB,rtl) --golden $(EQ_RUN)/reference.v --candidate $(NETLIST) --hints $(realpath $(SHARED_BUILD))/synth/stages \
	  --wall 600
	@$(call EQ_JOB,layout) --golden $(NETLIST) --candidate $(EQ_RUN)/placed.v --wall 300
	@failed=0; \
	for step in rtl layout; do \
	  (cd $(EQ_RUN)/$$step && $(EQUIVALENCE) --config job.yaml > run.log 2>&1); status=$$?; \
	  echo "equivalence $$step: exit $$status"; grep 'Verdict' $(EQ_RUN)/$$step/run.log | sed 's/^.*Verdict/  Verdict/'; \
	  if [ $$status -ne 0 ]; then echo "  see $(EQ_RUN)/$$step/run.log"; failed=1; fi; \
	done; \
	exit $$failed
