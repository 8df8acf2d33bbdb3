include tools/handoff.mk

# HAND-OFF VIEWS
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)_work
IR_DIR ?= $(BUILD)/ir
HANDOFF_CORNERS := ss tt ff
HANDOFF_HOLD_CORNERS := ss ff
HANDOFF_SDC = $(foreach mode,$(MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_HOLD = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_HOLD_CORNERS), \
  $(HANDOFF_DIR)/hold_$(mode)_$(corner).rpt))
HANDOFF_IR = $(foreach activity,functional shift,$(HANDOFF_DIR)/ir_$(activity).rpt \
  $(foreach net,VDD VSS,$(HANDOFF_DIR)/ir_$(activity)_$(net).png))
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SDC) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef \
    $(foreach mode,$(MODES),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib)) \
  $(foreach side,north south east west slice_above slice_below,$(HANDOFF_DIR)/pin_order_$(side).txt) \
  $(HANDOFF_HOLD) $(HANDOFF_DIR)/hold_summary.rpt $(HANDOFF_IR) $(HANDOFF_DIR)/scan_chains.tsv

.PHONY: handoff handoff-views handoff-check

handoff: gds
	@$(MAKE) --no-print-directory handoff-views

# The pin order is written from the final DEF, which the layout's gds step has already brought up to date. The IR
# reports are those of the last ir-check, which runs again only where the final layout or sign-off's power report is
# newer.
handoff-views: $(IR_DIR)/ir_check.rpt
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@cp $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).v $(SCAN_ORDER) $(HANDOFF_DIR)/
	@echo "handoff: abstract"
	@FINAL_DB=$(FINAL)/$(TOP).odb HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(call layout,flow/handoff_lef.tcl) > $(HANDOFF_WORK)/lef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	  spef=$(HANDOFF_DIR)/$(TOP)_$$corner.spef; \
	  for mode in $(MODES); do \
	    log=$(HANDOFF_WORK)/model_$${mode}_$$corner.log; \
	    CORNER=$$corner MODE=$$mode SPEF_OUT=$$spef FINAL_DB=$(FINAL)/$(TOP).odb HANDOFF_DIR=$(HANDOFF_DIR) \
	      WORK_DIR=$(HANDOFF_WORK)/$${mode}_$$corner $(call layout,flow/handoff_model.tcl) > $$log 2>&1 \
	      || { tail -20 $$log; exit 1; }; \
	    grep -E '^[a-z]+_[a-z]+ +setup_wns' $$log | sed 's/^/handoff: timing model /'; \
	    spef=; \
	  done; \
	done
	@for mode in $(MODES); do \
	  echo "handoff: constraints of $$mode"; \
	  MODE=$$mode FINAL_DB=$(FINAL)/$(TOP).odb FINAL_SPEF=$(FINAL)/$(TOP).spef HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(call layout,flow/handoff_sdc.tcl) > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/sdc_$$mode.log; exit 1; }; \
	done
	@for mode in $(MODES); do \
	  for corner in $(HANDOFF_HOLD_CORNERS); do \
	    log=$(HANDOFF_WORK)/hold_$${mode}_$$corner.log; \
	    CORNER=$$corner MODE=$$mode SDC=$(HANDOFF_DIR)/$(TOP)_$$mode.sdc SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef \
	      FINAL_DB=$(FINAL)/$(TOP).odb REPORT=$(HANDOFF_DIR)/hold_$${mode}_$$corner.rpt \
	      $(call layout,flow/handoff_hold.tcl) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep '^summary' $$log | sed 's/^summary/handoff: hold/'; \
	  done; \
	done
	@grep -h '^summary' $(HANDOFF_HOLD) > $(HANDOFF_DIR)/hold_summary.rpt
	@echo "handoff: IR reports of $(IR_DIR)"
	@cp $(addprefix $(IR_DIR)/,$(notdir $(HANDOFF_IR))) $(HANDOFF_DIR)/
	@$(MAKE) --no-print-directory pin-order PIN_ORDER_STAGE= PIN_ORDER_DEF=$(FINAL)/$(TOP).def HANDOFF_DIR=$(HANDOFF_DIR)
	@$(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_DIR)

# CHECKS
# The abstract and the pin order files are compared with the final DEF. At each corner the constraints of every mode
# are read against the handed-off netlist, and each timing model is read in a session of its own. The models of a
# mode must carry the same arcs at every corner, and the hold and IR reports must hold every section. Every check
# runs even after one fails.
handoff-check:
	@mkdir -p $(HANDOFF_WORK)
	@failed=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ ! -s $$view ]; then echo "CHECK $$(basename $$view): missing or empty"; failed=1; fi; \
	done; \
	$(PYTHON) flow/handoff_check_lef.py $(HANDOFF_DIR)/$(TOP).lef $(FINAL)/$(TOP).def || failed=1; \
	$(PYTHON) scripts/check_chains.py $(FINAL)/$(TOP).def --lef $(CELL_LEFS) --order $(HANDOFF_DIR)/scan_chains.tsv \
	  $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)') \
	  > $(HANDOFF_WORK)/chains.log || { tail -5 $(HANDOFF_WORK)/chains.log; failed=1; }; \
	$(PYTHON) scripts/pin_order.py $(FINAL)/$(TOP).def --ports rtl/$(TOP).sv --settings flow/settings.tcl \
	  --out $(HANDOFF_DIR) --check || failed=1; \
	$(PYTHON) flow/handoff_check_views.py $(HANDOFF_DIR) --top $(TOP) --modes $(MODES) \
	  --model-corners $(HANDOFF_CORNERS) --hold-corners $(HANDOFF_HOLD_CORNERS) || failed=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_WORK)/check_sdc_$$corner.log; \
	  CORNER=$$corner NETLIST=$(HANDOFF_DIR)/$(TOP).v LIBERTY= SDC_FILES="$(HANDOFF_SDC)" \
	    $(call view_timer,flow/handoff_check.tcl) > $$log 2>&1 || failed=1; \
	  grep -E '^(CHECK sdc|FAULT)' $$log || { echo "CHECK $$log: no result"; failed=1; }; \
	  for mode in $(MODES); do \
	    log=$(HANDOFF_WORK)/check_$${mode}_$$corner.log; \
	    CORNER=$$corner NETLIST=$(HANDOFF_DIR)/$(TOP).v LIBERTY=$(HANDOFF_DIR)/$(TOP)_$${mode}_$$corner.lib SDC_FILES= \
	      $(call view_timer,flow/handoff_check.tcl) > $$log 2>&1 || failed=1; \
	    grep -E '^(CHECK liberty|FAULT)' $$log || { echo "CHECK $$log: no result"; failed=1; }; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "handoff-check: failed, logs in $(HANDOFF_WORK)"; exit 1; fi; \
	echo "handoff-check: every view passed"
