include tools/tools.mk

TOP := alcor_dstx
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACROS := fakeram_256x128 fakeram7_256x34
VTS := LVT SLVT
THREADS := 8
PYTHON := python3

# Parameters of the top for trial builds, such as GHASH_DIGIT=16. Empty builds the RTL's defaults.
SYNTH_PARAMETERS :=

RTL := $(sort $(wildcard rtl/*.sv))
FUNC_CONSTRAINTS := constraints/func.sdc constraints/common.sdc /opt/signoff/sdc.tcl
SETUP := flow/setup.tcl flow/settings.tcl
SCAN := $(sort $(wildcard flow/scan_*.tcl flow/scan_*.py))

export TOP PLATFORM_DIR MACROS VTS THREADS SYNTH_PARAMETERS
export CONSTRAINTS_DIR := constraints
export RTL_FILES := $(RTL)

STAMP = $(PYTHON) flow/stamp.py $(BUILD)/$(1)/inputs.sha256 $(BUILD)/$(1)/$(1).log

.PHONY: all synth floorplan place checks ci-flow clean

all: place

# SYNTHESIS
NETLIST := $(BUILD)/synth/$(TOP).v

synth:
	@mkdir -p $(BUILD)/synth
	@SYNTH_DIR=$(BUILD)/synth SYNTH_SDC=constraints/func.sdc \
	$(call STAMP,synth) --inputs $(RTL) $(SYNTHESIS_SCRIPT) $(FUNC_CONSTRAINTS) \
	  --outputs $(NETLIST) --settings "$(SYNTHESIS_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" "$(SYNTH_PARAMETERS)" \
	  -- $(synthesize)
	@$(PYTHON) flow/cell_counts.py $(NETLIST) > $(BUILD)/synth/units.txt
	@cat $(BUILD)/synth/units.txt

# FLOORPLAN
FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).odb

floorplan: synth
	@mkdir -p $(BUILD)/floorplan
	@NETLIST=$(NETLIST) STAGE_DIR=$(BUILD)/floorplan \
	$(call STAMP,floorplan) --inputs $(NETLIST) $(SETUP) flow/floorplan.tcl flow/pins.tcl flow/power_grid.tcl \
	  $(FUNC_CONSTRAINTS) --outputs $(FLOORPLAN_DB) $(BUILD)/floorplan/$(TOP).def \
	  --settings "$(LAYOUT_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" \
	  -- $(call layout,flow/floorplan.tcl)

# PLACEMENT
PLACE_DB := $(BUILD)/place/$(TOP).odb

place: floorplan
	@mkdir -p $(BUILD)/place
	@FLOORPLAN_DB=$(FLOORPLAN_DB) STAGE_DIR=$(BUILD)/place \
	$(call STAMP,place) --inputs $(FLOORPLAN_DB) $(SETUP) flow/place.tcl $(SCAN) $(FUNC_CONSTRAINTS) \
	  --outputs $(PLACE_DB) $(BUILD)/place/$(TOP).def \
	  --settings "$(LAYOUT_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" \
	  -- $(call layout,flow/place.tcl)

# CHECKS
MODES := func shift capture

checks: place
	@mkdir -p $(BUILD)/checks
	@for mode in $(MODES); do \
	  MODE=$$mode PLACE_DB=$(PLACE_DB) STAGE_DIR=$(BUILD)/checks \
	  $(call layout,flow/checks.tcl) > $(BUILD)/checks/$$mode.log 2>&1; \
	  status=$$?; grep -E '^(CHECK|TIMING)' $(BUILD)/checks/$$mode.log; \
	  if [ $$status -ne 0 ]; then echo "checks: $$mode failed, see $(BUILD)/checks/$$mode.log"; exit 1; fi; \
	done

ci-flow: checks

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/checks

# HAND-OFF
include scripts/pin_order.mk
