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
