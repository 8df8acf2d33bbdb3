# POWER ESTIMATE AT THE WORKLOAD
# The workload runs on the netlist of one stage's database, and the router's timer reads its activity with the
# typical libraries, the parasitics of the stage (estimated from placement where there is no SPEF) and the macros at
# the grade's fixed figures. The stage's database must exist, because no layout stage is run from here. On the
# final layout the report sets each cell class beside the grade's sign-off run.
POWER_STAGE ?= cts
POWER_DIR = $(BUILD)/power_$(POWER_STAGE)
POWER_DB = $(BUILD)/$(POWER_STAGE)/$(TOP).odb
POWER_SPEF = $(wildcard $(BUILD)/$(POWER_STAGE)/$(TOP).spef)
POWER_CONFIG = $(call grade_config,$(GRADE))
POWER_DESIGN = design$(if $(filter 1250,$(GRADE)),_1250).json
POWER_REFERENCE = $(if $(filter final,$(POWER_STAGE)),$(wildcard $(call grade_signoff_out,$(GRADE))/power/instances.tsv))
POWER_BENCH := tb/dstx_tb_crypto_pkg.sv tb/dstx_tb_line_pkg.sv tb/dstx_tb_rx_pkg.sv tb/dstx_tb_sb_pkg.sv tb/alcor_dstx_tb.sv
POWER_SCOPE := alcor_dstx_tb.dut

.PHONY: power-estimate

power-estimate:
	@test -f $(POWER_DB) || { echo "power estimate: no database $(POWER_DB); build stage $(POWER_STAGE) first"; exit 1; }
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	@date +%s > $(POWER_DIR)/started
	@for macro in $(MACROS); do \
	  $(PYTHON) scripts/macro_liberty.py $(PLATFORM_DIR)/lib/NLDM/$$macro.lib $(POWER_DIR)/lib/$$macro.lib > /dev/null || exit 1; \
	done
	@STAGE_DB=$(POWER_DB) NETLIST_OUT=$(POWER_DIR)/$(TOP).v $(call layout,flow/netlist.tcl) > $(POWER_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/netlist.log; echo "power estimate: netlist failed, see $(POWER_DIR)/netlist.log"; exit 1; }
	@$(PYTHON) scripts/power_sim.py --netlist $(POWER_DIR)/$(TOP).v --bench $(POWER_BENCH) --liberty $(SCAN_LIBERTY) \
	  --models $(foreach m,$(MACROS),$(PLATFORM_DIR)/verilog/$(m).v) --config $(POWER_CONFIG) --design $(POWER_DESIGN) \
	  --out $(POWER_DIR)/sim
	@cd $(POWER_DIR)/sim && $(call simulate_activity,files.f,alcor_dstx_tb,$(TOP),$(POWER_SCOPE),activity.saif) \
	  > sim.log 2>&1; status=$$?; grep -E '^(run |start latency|frames given|BENCH)' sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' sim.log || [ ! -s activity.saif ]; then \
	    echo "power estimate: workload failed (exit $$status), see $(POWER_DIR)/sim/sim.log"; exit 1; \
	  fi
	@POWER_STAGE=$(POWER_STAGE) POWER_DIR=$(POWER_DIR) POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) \
	  POWER_MACRO_LIBERTY="$(foreach m,$(MACROS),$(POWER_DIR)/lib/$(m).lib)" POWER_SAIF=$(POWER_DIR)/sim/activity.saif POWER_SCOPE=$(subst .,/,$(POWER_SCOPE)) \
	  $(call layout,flow/power.tcl) > $(POWER_DIR)/power.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/power.log; echo "power estimate: timer failed, see $(POWER_DIR)/power.log"; exit 1; }
	@$(PYTHON) scripts/power_report.py --stage $(POWER_STAGE) --groups $(POWER_DIR)/groups.txt \
	  --instances $(POWER_DIR)/instances.tsv --annotation $(POWER_DIR)/annotation.txt --config $(POWER_CONFIG) \
	  --duration-ps $$(grep -m1 -o '(DURATION [0-9]*)' $(POWER_DIR)/sim/activity.saif | tr -dc 0-9) \
	  $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) --out $(POWER_DIR)/power.rpt
	@echo "power estimate: $$(( $$(date +%s) - $$(cat $(POWER_DIR)/started) )) s"
