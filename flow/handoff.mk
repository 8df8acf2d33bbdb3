include tools/handoff.mk

# HAND-OFF VIEWS
# Each slice's views name their cell after the slice's sign-off configuration: alcor_dstx for the standard slice
# and alcor_dstx_narrow for the narrow one, so that a library holding both keeps their abstracts apart.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CELL = $(SLICE_NAME)
HANDOFF_WORK = $(HANDOFF_DIR)_work
HANDOFF_CORNERS := ss tt ff
HANDOFF_HOLD_CORNERS := ss ff
# A view is a mode at one speed grade. The functional mode differs between the grades; shift and capture don't,
# and are written once. VIEW_SPLIT sets the shell's mode and grade from a view's name.
HANDOFF_MODES := $(foreach grade,$(GRADES),func_$(grade)) shift capture
VIEW_SPLIT = mode=$${view%%_*}; grade=$${view\#*_}; [ "$$grade" = "$$view" ] && grade=$(GRADE)
HANDOFF_SDC = $(foreach view,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(HANDOFF_CELL)_$(view).sdc)
HANDOFF_HOLD = $(foreach view,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_HOLD_CORNERS), \
  $(HANDOFF_DIR)/hold_$(view)_$(corner).rpt))
HANDOFF_IR = $(foreach grade,$(GRADES),$(foreach activity,functional shift,$(HANDOFF_DIR)/ir_$(grade)_$(activity).rpt \
  $(foreach net,VDD VSS,$(HANDOFF_DIR)/ir_$(grade)_$(activity)_$(net).png)))
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(HANDOFF_CELL).gds $(HANDOFF_DIR)/$(HANDOFF_CELL).lef $(HANDOFF_DIR)/$(HANDOFF_CELL).v $(HANDOFF_SDC) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_CELL)_$(corner).spef \
    $(foreach view,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(HANDOFF_CELL)_$(view)_$(corner).lib)) \
  $(foreach side,north south east west slice_above slice_below,$(HANDOFF_DIR)/pin_order_$(side).txt) \
  $(HANDOFF_HOLD) $(HANDOFF_DIR)/hold_summary.rpt $(HANDOFF_IR) $(HANDOFF_DIR)/scan_chains.tsv

.PHONY: handoff handoff-views handoff-check pass-window

# The views of the final layout, with the IR reports of each grade.
handoff: gds
	@$(MAKE) --no-print-directory handoff-views

# The pin order is written from the final DEF, which the layout's gds step has already brought up to date. The IR
# reports are those of each grade's last ir-check, which runs again only where the final layout or that grade's
# sign-off power report is newer.
handoff-views: $(foreach grade,$(GRADES),$(BUILD)/ir_$(grade)/ir_check.rpt)
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@cp $(SCAN_ORDER) $(HANDOFF_DIR)/
	@$(call layout_view,flow/handoff_cell.py) $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).v --top $(TOP) --cell $(HANDOFF_CELL) \
	  --out $(HANDOFF_DIR)
	@echo "handoff: abstract"
	@FINAL_DB=$(FINAL)/$(TOP).odb HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CELL=$(HANDOFF_CELL) \
	  $(call layout,flow/handoff_lef.tcl) > $(HANDOFF_WORK)/lef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	  spef=$(HANDOFF_DIR)/$(HANDOFF_CELL)_$$corner.spef; \
	  for view in $(HANDOFF_MODES); do \
	    $(VIEW_SPLIT); \
	    log=$(HANDOFF_WORK)/model_$${view}_$$corner.log; \
	    CORNER=$$corner MODE=$$mode VIEW=$$view GRADE=$$grade SPEF_OUT=$$spef FINAL_DB=$(FINAL)/$(TOP).odb HANDOFF_DIR=$(HANDOFF_DIR) \
	      HANDOFF_CELL=$(HANDOFF_CELL) \
	      WORK_DIR=$(HANDOFF_WORK)/$${view}_$$corner $(call layout,flow/handoff_model.tcl) > $$log 2>&1 \
	      || { tail -20 $$log; exit 1; }; \
	    grep -E '^[a-z0-9_]+ +setup_wns' $$log | sed 's/^/handoff: timing model /'; \
	    spef=; \
	  done; \
	done
	@for view in $(HANDOFF_MODES); do \
	  $(VIEW_SPLIT); \
	  echo "handoff: constraints of $$view"; \
	  MODE=$$mode VIEW=$$view GRADE=$$grade FINAL_DB=$(FINAL)/$(TOP).odb FINAL_SPEF=$(FINAL)/$(TOP).spef HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_CELL=$(HANDOFF_CELL) \
	    $(call layout,flow/handoff_sdc.tcl) > $(HANDOFF_WORK)/sdc_$$view.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/sdc_$$view.log; exit 1; }; \
	done
	@for view in $(HANDOFF_MODES); do \
	  $(VIEW_SPLIT); \
	  for corner in $(HANDOFF_HOLD_CORNERS); do \
	    log=$(HANDOFF_WORK)/hold_$${view}_$$corner.log; \
	    CORNER=$$corner MODE=$$mode VIEW=$$view SDC=$(HANDOFF_DIR)/$(HANDOFF_CELL)_$$view.sdc SPEF=$(HANDOFF_DIR)/$(HANDOFF_CELL)_$$corner.spef \
	      FINAL_DB=$(FINAL)/$(TOP).odb REPORT=$(HANDOFF_DIR)/hold_$${view}_$$corner.rpt HANDOFF_CELL=$(HANDOFF_CELL) \
	      $(call layout,flow/handoff_hold.tcl) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep '^summary' $$log | sed 's/^summary/handoff: hold/'; \
	  done; \
	done
	@grep -h '^summary' $(HANDOFF_HOLD) > $(HANDOFF_DIR)/hold_summary.rpt
	@for grade in $(GRADES); do \
	  echo "handoff: IR reports of $(BUILD)/ir_$$grade"; \
	  for activity in functional shift; do \
	    cp $(BUILD)/ir_$$grade/ir_$$activity.rpt $(HANDOFF_DIR)/ir_$${grade}_$$activity.rpt || exit 1; \
	    for net in VDD VSS; do \
	      cp $(BUILD)/ir_$$grade/ir_$${activity}_$$net.png $(HANDOFF_DIR)/ir_$${grade}_$${activity}_$$net.png || exit 1; \
	    done; \
	  done; \
	done
	@$(MAKE) --no-print-directory pin-order PIN_ORDER_STAGE= PIN_ORDER_DEF=$(FINAL)/$(TOP).def HANDOFF_DIR=$(HANDOFF_DIR)
	@$(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_DIR)
	@$(MAKE) --no-print-directory pass-window HANDOFF_DIR=$(HANDOFF_DIR)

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
	$(PYTHON) flow/handoff_check_lef.py $(HANDOFF_DIR)/$(HANDOFF_CELL).lef $(FINAL)/$(TOP).def --cell $(HANDOFF_CELL) || failed=1; \
	$(PYTHON) scripts/check_chains.py $(FINAL)/$(TOP).def --lef $(CELL_LEFS) --order $(HANDOFF_DIR)/scan_chains.tsv \
	  $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)') \
	  > $(HANDOFF_WORK)/chains.log || { tail -5 $(HANDOFF_WORK)/chains.log; failed=1; }; \
	$(PYTHON) scripts/pin_order.py $(FINAL)/$(TOP).def --ports rtl/$(TOP).sv --settings flow/settings.tcl \
	  --cell $(HANDOFF_CELL) --out $(HANDOFF_DIR) --check || failed=1; \
	$(PYTHON) flow/handoff_check_views.py $(HANDOFF_DIR) --top $(HANDOFF_CELL) --modes $(HANDOFF_MODES) --grades $(GRADES) \
	  --model-corners $(HANDOFF_CORNERS) --hold-corners $(HANDOFF_HOLD_CORNERS) || failed=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_WORK)/check_sdc_$$corner.log; \
	  TOP=$(HANDOFF_CELL) CORNER=$$corner NETLIST=$(HANDOFF_DIR)/$(HANDOFF_CELL).v LIBERTY= SDC_FILES="$(HANDOFF_SDC)" \
	    $(call view_timer,flow/handoff_check.tcl) > $$log 2>&1 || failed=1; \
	  grep -E '^(CHECK sdc|FAULT)' $$log || { echo "CHECK $$log: no result"; failed=1; }; \
	  for view in $(HANDOFF_MODES); do \
	    log=$(HANDOFF_WORK)/check_$${view}_$$corner.log; \
	    TOP=$(HANDOFF_CELL) CORNER=$$corner NETLIST=$(HANDOFF_DIR)/$(HANDOFF_CELL).v \
	      LIBERTY=$(HANDOFF_DIR)/$(HANDOFF_CELL)_$${view}_$$corner.lib SDC_FILES= \
	      $(call view_timer,flow/handoff_check.tcl) > $$log 2>&1 || failed=1; \
	    grep -E '^(CHECK liberty|FAULT)' $$log || { echo "CHECK $$log: no result"; failed=1; }; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "handoff-check: failed, logs in $(HANDOFF_WORK)"; exit 1; fi; \
	echo "handoff-check: every view passed"

# PASSING BUS WINDOW
# How far the clk_core edge at the pins of the slice below may stray from that of the slice above, read from the
# functional views at FF (hold) and SS (setup) of each grade. Every pass_out and pass_in bit must be in each view.
pass-window:
	@$(PYTHON) scripts/pass_window.py $(HANDOFF_DIR) --top $(HANDOFF_CELL) --grades $(GRADES) --settings flow/settings.tcl \
	  --rc $(PLATFORM_DIR)/setRC.tcl --grade-tcl constraints/grade.tcl --sdc constraints/func.sdc \
	  --report $(HANDOFF_DIR)/pass_window.rpt
