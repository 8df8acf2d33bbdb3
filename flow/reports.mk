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

# SETUP ENDPOINTS BY CLASS
# The endpoints under SETUP_CLASS_LIMIT ps in functional mode at SS, for each grade, sorted into the plan's classes
# of path. SETUP_DB and SETUP_SPEF name another layout, such as an earlier release's final database.
SETUP_CLASS_WORK := $(REPORTS)/setup_classes
SETUP_CLASS_LIMIT := 25
SETUP_DB ?= $(FINAL)/$(TOP).odb
SETUP_SPEF ?= $(FINAL)/$(TOP).spef

.PHONY: setup-classes

setup-classes: $(SETUP_DB) $(SETUP_SPEF)
	@rm -rf $(SETUP_CLASS_WORK) && mkdir -p $(SETUP_CLASS_WORK)
	@for grade in $(GRADES); do \
	  log=$(SETUP_CLASS_WORK)/func_ss_$$grade.log; \
	  GRADE=$$grade CORNER=ss SETUP_LIMIT=$(SETUP_CLASS_LIMIT) LAYOUT_DB=$(SETUP_DB) LAYOUT_SPEF=$(SETUP_SPEF) \
	    REPORT=$(SETUP_CLASS_WORK)/func_ss_$$grade.tsv $(call layout,flow/setup_classes.tcl) > $$log 2>&1 \
	    || { tail -20 $$log; echo "setup-classes: grade $$grade failed, see $$log"; exit 1; }; \
	  grep '^setup classes:' $$log; \
	  $(PYTHON) flow/setup_classes.py $(SETUP_CLASS_WORK)/func_ss_$$grade.tsv --limit $(SETUP_CLASS_LIMIT) \
	    | tee $(SETUP_CLASS_WORK)/func_ss_$$grade.rpt || exit 1; \
	done
