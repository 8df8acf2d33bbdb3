# HOLD CELLS BY CLASS
# Every mode is timed at each corner in a session of its own, because a session that holds several mixes their
# clock latencies.
REPORTS := $(BUILD)/reports
HOLD_CLASS_WORK := $(REPORTS)/hold_classes
HOLD_CLASS_CORNERS := ff ss

.PHONY: hold-classes

hold-classes: $(FINAL)/$(TOP).odb $(FINAL)/$(TOP).spef
	@rm -rf $(HOLD_CLASS_WORK) && mkdir -p $(HOLD_CLASS_WORK)
	@for corner in $(HOLD_CLASS_CORNERS); do \
	  for mode in $(MODES); do \
	    log=$(HOLD_CLASS_WORK)/$${mode}_$$corner.log; \
	    MODE=$$mode CORNER=$$corner FINAL_DB=$(FINAL)/$(TOP).odb FINAL_SPEF=$(FINAL)/$(TOP).spef \
	      HOLD_DATA=$(HOLD_CLASS_WORK)/$${mode}_$$corner.tsv $(call layout,flow/hold_classes.tcl) > $$log 2>&1 \
	      || { tail -20 $$log; echo "hold-classes: $$mode at $$corner failed, see $$log"; exit 1; }; \
	    grep '^hold classes:' $$log; \
	  done; \
	done
	@$(PYTHON) flow/hold_classes.py --out $(REPORTS)/hold_classes.rpt $(HOLD_CLASS_WORK)/*.tsv

# FLOW TIMER AGAINST SIGN-OFF
# The flow's extraction is timed as the repair stages time it and compared endpoint by endpoint with the hold slack
# of a sign-off run on the same layout. The flow's hold margin is set from this difference.
TIMER_WORK := $(REPORTS)/hold_ends
SIGNOFF_TIMING ?= $(BUILD)/signoff/$(TOP)

.PHONY: timer-difference

timer-difference: $(FINAL)/$(TOP).odb $(FINAL)/$(TOP).spef
	@rm -rf $(TIMER_WORK) && mkdir -p $(TIMER_WORK)
	@FINAL_DB=$(FINAL)/$(TOP).odb FINAL_SPEF=$(FINAL)/$(TOP).spef HOLD_ENDS=$(TIMER_WORK) \
	  $(call layout,flow/hold_ends.tcl) > $(TIMER_WORK)/hold_ends.log 2>&1 \
	  || { tail -20 $(TIMER_WORK)/hold_ends.log; echo "timer-difference: failed, see $(TIMER_WORK)/hold_ends.log"; exit 1; }
	@grep '^hold ends:' $(TIMER_WORK)/hold_ends.log
	@$(PYTHON) flow/timer_difference.py --flow $(TIMER_WORK) --signoff $(SIGNOFF_TIMING) --out $(REPORTS)/timer_difference.rpt
