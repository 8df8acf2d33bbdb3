# SIGN-OFF CONFIGURATIONS
# One for each slice and speed grade, on the slice's one layout: alcor_dstx_1250.toml at 1.25 GHz, the grade that
# the layout is built for, and alcor_dstx.toml at 1.125 GHz, with _narrow after the top's name for the narrow
# slice. grade_config and grade_signoff_out name a grade's file and run folder.
SLICE_NAME := $(TOP)$(if $(filter standard,$(DESIGN)),,_$(DESIGN))
grade_config = signoff/$(SLICE_NAME)$(if $(filter 1250,$(1)),_1250).toml
grade_signoff_out = $(BUILD)/signoff/$(SLICE_NAME)$(if $(filter 1250,$(1)),_1250)
SIGNOFF_CONFIG := $(call grade_config,$(GRADE))
# The slice's bump feeds, which both grades share
SIGNOFF_SOURCES := signoff/$(SLICE_NAME).sources.toml
SIGNOFF_CORES ?= 4
FLOORPLAN_DEF := $(BUILD)/floorplan/$(TOP).def
PLACED_DEF := $(BUILD)/place/$(TOP).def
LAYOUT_DEF ?= $(PLACED_DEF)

.PHONY: macro-liberty check-floorplan check-slvt check-pass-bus check-bumps check-grade-design check-gate-enables \
  own-checks signoff-design \
  signoff-early ci-checks

# MACRO VIEWS FOR POWER
# Copies of the kit's SRAM views with internal and leakage power at zero, for sign-off's power and IR checks.
MACRO_LIBS := $(SHARED_BUILD)/lib/fakeram_256x128.lib $(SHARED_BUILD)/lib/fakeram7_256x34.lib

$(SHARED_BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/macro_liberty.py
	@$(PYTHON) scripts/macro_liberty.py $< $@

macro-liberty: $(MACRO_LIBS)

# OWN CHECKS
check-floorplan:
	@$(PYTHON) scripts/check_floorplan.py $(LAYOUT_DEF) --floorplan $(FLOORPLAN_DEF) --settings flow/settings.tcl

check-slvt:
	@$(PYTHON) scripts/check_slvt.py $(LAYOUT_DEF)

check-pass-bus:
	@$(PYTHON) scripts/check_pass_bus.py $(LAYOUT_DEF)

check-bumps:
	@$(PYTHON) scripts/power_sources.py --settings flow/settings.tcl --def $(FLOORPLAN_DEF) --check $(SIGNOFF_SOURCES)

# The 1.25 GHz grade's design description is made from design.json (make grade-design), and must match it.
check-grade-design:
	@$(PYTHON) scripts/grade_design.py design.json design_1250.json --check

grade-design:
	@$(PYTHON) scripts/grade_design.py design.json design_1250.json

# CLOCK GATE ENABLES
# No register behind a bank clock gate may change while its gate is closed: proved on the RTL for every such
# register, with all inputs and register values free. The shift-group gates are not bank gates, and each capture
# gate is its register's only load condition.
GATE_ENABLES_DIR := $(BUILD)/gate_enables
GATE_ENABLES_MIN ?= 1

check-gate-enables:
	@$(PYTHON) scripts/gate_enables.py --design design.json --min-gates $(GATE_ENABLES_MIN) --out $(GATE_ENABLES_DIR) \
	  --exclude 'u_clk_ctrl\.u_gate_shift=a shift-group gate on a phase of the shift clock, ahead of a core root multiplexer' \
	  --exclude 'u_frame_buffer\.u_capture_gate_=the gate is the only load condition of the capture register, opened by each macro read'

own-checks: check-floorplan check-slvt check-pass-bus check-bumps check-grade-design

# SIGN-OFF COMMAND
signoff-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-design

signoff-early: macro-liberty
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-early

# CI
# Every step runs even when an earlier one failed, and the last line counts them. A step written as design:target
# runs for that slice. Steps in CI_BACKGROUND need no layout, so they run beside the flow, and their output is
# printed once they end.
CI_BACKGROUND ?= signoff-design
CI_STEPS ?= check-floorplan check-slvt check-pass-bus check-bumps signoff-early
CI_LOGS := $(BUILD)/ci

ci-checks:
	@mkdir -p $(CI_LOGS); \
	passed=0; failed=0; failures=""; \
	for step in $(CI_BACKGROUND); do \
	  ( $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; echo $$? > $(CI_LOGS)/$$step.status ) & \
	done; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  case $$step in *:*) design=$${step%%:*}; target=$${step#*:};; *) design=$(DESIGN); target=$$step;; esac; \
	  if $(MAKE) --no-print-directory DESIGN=$$design $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	wait; \
	for step in $(CI_BACKGROUND); do \
	  echo "=== $$step"; cat $(CI_LOGS)/$$step.log; \
	  if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ -n "$$failures" ]; then echo "failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
