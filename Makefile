include tools/tools.mk
include tools/equivalence.mk
include tools/simulation.mk

TOP := alcor_dstx

# SLICE
# Each slice outline builds in a build folder of its own: the standard slice in build, the narrow one in
# build/narrow. Both place the one synthesized netlist, which stays in build/synth.
DESIGN := standard
DESIGNS := standard narrow
ifeq ($(filter $(DESIGN),$(DESIGNS)),)
$(error DESIGN is $(DESIGN), not one of $(DESIGNS))
endif
SHARED_BUILD := build
BUILD := $(if $(filter standard,$(DESIGN)),build,build/$(DESIGN))
SLICE_SETTINGS := flow/slice_$(DESIGN).tcl
PIN_SITES := flow/$(if $(filter standard,$(DESIGN)),pin_sites.tsv,pin_sites_$(DESIGN).tsv)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACROS := fakeram_256x128 fakeram7_256x34
VTS := LVT SLVT
# Synthesis and the standard slice's flow run on 8 threads and the narrow slice's flow on 6, so that make signoff
# can build and judge both slices side by side on 15 cores. Each count is pinned, because the router's results
# depend on it.
SYNTH_THREADS := 8
THREADS := $(if $(filter narrow,$(DESIGN)),6,8)
PYTHON := python3

# The speed grade that the layout is built for, and the grades that sign-off judges it in (constraints/grade.tcl)
GRADE := 1250
GRADES := 1250 1125

# Parameters of the top for trial builds, such as GHASH_DIGIT=16. Empty builds the RTL's defaults.
SYNTH_PARAMETERS :=

RTL := $(sort $(wildcard rtl/*.sv))
FUNC_CONSTRAINTS := constraints/func.sdc constraints/grade.tcl constraints/common.sdc /opt/signoff/sdc.tcl
SETUP := flow/setup.tcl flow/settings.tcl $(SLICE_SETTINGS) $(LAYOUT_HOOKS)
SCENES := flow/scenes.tcl $(wildcard constraints/*.sdc) constraints/grade.tcl /opt/signoff/sdc.tcl
SCAN := $(filter-out flow/scan_reorder.tcl,$(sort $(wildcard flow/scan_*.tcl flow/scan_*.py)))

export TOP DESIGN PLATFORM_DIR MACROS VTS THREADS SYNTH_PARAMETERS GRADE
export CONSTRAINTS_DIR := constraints
export RTL_FILES := $(RTL)

STAMP = $(PYTHON) flow/stamp.py $(BUILD)/$(1)/inputs.sha256 $(BUILD)/$(1)/$(1).log

.PHONY: all synth floorplan place checks ci-flow cts route eco finish gds picture picture-pair clean

all: place

# SYNTHESIS
NETLIST := $(SHARED_BUILD)/synth/$(TOP).v

synth:
	@mkdir -p $(SHARED_BUILD)/synth
	@SYNTH_DIR=$(SHARED_BUILD)/synth SYNTH_SDC=constraints/func.sdc THREADS=$(SYNTH_THREADS) \
	$(PYTHON) flow/stamp.py $(SHARED_BUILD)/synth/inputs.sha256 $(SHARED_BUILD)/synth/synth.log --inputs $(RTL) $(SYNTHESIS_SCRIPT) $(FUNC_CONSTRAINTS) \
	  --outputs $(NETLIST) --settings "$(SYNTHESIS_VERSION)" "$(VTS)" "$(MACROS)" "$(SYNTH_THREADS)" "$(SYNTH_PARAMETERS)" "$(GRADE)" \
	  -- $(synthesize)
	@$(PYTHON) flow/cell_counts.py $(NETLIST) > $(SHARED_BUILD)/synth/units.txt
	@cat $(SHARED_BUILD)/synth/units.txt

# FLOORPLAN
FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).odb

# Every edge must have a free pin site for each of its pins between the straps, or the floorplan stops here.
floorplan: synth
	@mkdir -p $(BUILD)/floorplan
	@$(PYTHON) scripts/pin_sites.py count
	@NETLIST=$(NETLIST) STAGE_DIR=$(BUILD)/floorplan \
	$(call STAMP,floorplan) --inputs $(NETLIST) $(SETUP) flow/floorplan.tcl flow/pins.tcl $(PIN_SITES) flow/power_grid.tcl \
	  $(FUNC_CONSTRAINTS) --outputs $(FLOORPLAN_DB) $(BUILD)/floorplan/$(TOP).def \
	  --settings "$(LAYOUT_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" "$(GRADE)" \
	  -- $(call layout,flow/floorplan.tcl)

# PLACEMENT
PLACE_DB := $(BUILD)/place/$(TOP).odb

place: floorplan
	@mkdir -p $(BUILD)/place
	@FLOORPLAN_DB=$(FLOORPLAN_DB) STAGE_DIR=$(BUILD)/place \
	$(call STAMP,place) --inputs $(FLOORPLAN_DB) $(SETUP) flow/place.tcl flow/spares.tcl flow/free_sites.tcl $(SCAN) $(FUNC_CONSTRAINTS) \
	  --outputs $(PLACE_DB) $(BUILD)/place/$(TOP).def \
	  --settings "$(LAYOUT_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" "$(GRADE)" \
	  -- $(call layout,flow/place.tcl)

# CLOCK TREES
CTS_DB := $(BUILD)/cts/$(TOP).odb

cts: place
	@mkdir -p $(BUILD)/cts
	@PLACE_DB=$(PLACE_DB) STAGE_DIR=$(BUILD)/cts \
	$(call STAMP,cts) --inputs $(PLACE_DB) $(BUILD)/place/scan_chains.tsv $(SETUP) $(SCENES) flow/cts.tcl \
	  flow/scan_reorder.tcl --outputs $(CTS_DB) $(BUILD)/cts/$(TOP).def $(BUILD)/cts/scan_chains.tsv \
	  --settings "$(LAYOUT_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" "$(GRADE)" \
	  -- $(call layout,flow/cts.tcl)
	@cat $(BUILD)/cts/summary.rpt

# ROUTING
ROUTE_DB := $(BUILD)/route/$(TOP).odb

route: cts
	@mkdir -p $(BUILD)/route
	@CTS_DB=$(CTS_DB) STAGE_DIR=$(BUILD)/route \
	$(call STAMP,route) --inputs $(CTS_DB) $(SETUP) $(SCENES) flow/route.tcl \
	  --outputs $(ROUTE_DB) $(BUILD)/route/$(TOP).def \
	  --settings "$(LAYOUT_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" "$(GRADE)" \
	  -- $(call layout,flow/route.tcl)
	@cat $(BUILD)/route/summary.rpt

# ECO ON THE ROUTED DATABASE
ECO_DB := $(BUILD)/eco/$(TOP).odb

eco: route
	@mkdir -p $(BUILD)/eco
	@ROUTED_DB=$(ROUTE_DB) STAGE_DIR=$(BUILD)/eco \
	$(call STAMP,eco) --inputs $(ROUTE_DB) $(SETUP) $(SCENES) flow/eco.tcl \
	  --outputs $(ECO_DB) $(BUILD)/eco/$(TOP).def \
	  --settings "$(LAYOUT_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" "$(GRADE)" \
	  -- $(call layout,flow/eco.tcl)
	@cat $(BUILD)/eco/summary.rpt

# FILL, FINAL DATABASE, NETLIST AND PARASITICS
FINAL := $(BUILD)/final

# The chain order and scan simulation that the own checks read
SCAN_ORDER := $(BUILD)/cts/scan_chains.tsv
SCAN_SIM_DIR := $(BUILD)/scan_sim

finish: eco
	@mkdir -p $(FINAL)
	@ROUTED_DB=$(ECO_DB) STAGE_DIR=$(FINAL) \
	$(call STAMP,final) --inputs $(ECO_DB) $(SETUP) $(SCENES) flow/finish.tcl \
	  --outputs $(FINAL)/$(TOP).odb $(FINAL)/$(TOP).def $(FINAL)/$(TOP).v $(FINAL)/$(TOP).spef \
	  --settings "$(LAYOUT_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" "$(GRADE)" \
	  -- $(call layout,flow/finish.tcl)
	@cat $(FINAL)/summary.rpt

# GDS
gds: finish
	@$(call layout_view,flow/gds.py) $(FINAL)/$(TOP).def $(FINAL)/$(TOP).gds

# PICTURE
picture: gds
	@$(call layout_view,flow/picture.py) $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).png

# BOTH SLICES
# The standard slice's final GDS beside the narrow slice's hand-off GDS, whose top cell has its own name, at one
# scale.
picture-pair:
	@$(call layout_view,flow/picture_pair.py) $(SHARED_BUILD)/final/$(TOP).gds \
	  $(SHARED_BUILD)/narrow/handoff/$(TOP)_narrow.gds $(SHARED_BUILD)/slices.png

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
	rm -rf $(SHARED_BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/checks $(BUILD)/cts $(BUILD)/route $(BUILD)/eco \
	  $(FINAL)

# HAND-OFF
include scripts/pin_order.mk
include flow/handoff.mk

# REPORTS ON THE FINAL LAYOUT
include flow/reports.mk

# PROTOCOL MODELS (outside CI)
include model/model.mk

# SIGN-OFF AND OWN CHECKS
include scripts/checks.mk
include scripts/reset_sim.mk
include scripts/key_residue.mk
include scripts/signoff.mk
include scripts/power.mk

model-test:
	@cd model && $(PYTHON) -m pytest -q

spare-field-test:
	@$(PYTHON) -m pytest -q -p no:cacheprovider tests/spare_field

pin-sites-test:
	@$(PYTHON) -m pytest -q -p no:cacheprovider tests/pin_sites

# SPARE FIELD
# The placement stage puts the field in (flow/spares.tcl). Its check measures the farthest standard-cell site from
# an unused spare of each function, and the field's share of the placed instances (plan, Spare field), on the
# placed database in CI and on the final one at sign-off.
SCAN_SPARES := spare_x*_flop
SPARE_FIELD_LIMITS := --max-distance 25 --share 1.0 1.5

.PHONY: spare-field spare-field-placed
spare-field: finish
	$(PYTHON) flow/spare_field.py $(FINAL)/$(TOP).def --lef $(CELL_LEFS) $(SPARE_FIELD_LIMITS) \
	  --report $(FINAL)/spare_field.txt

spare-field-placed: place
	$(PYTHON) flow/spare_field.py $(BUILD)/place/$(TOP).def --lef $(CELL_LEFS) $(SPARE_FIELD_LIMITS) \
	  --report $(BUILD)/place/spare_field.txt

# CI
CI_STEPS := ci-flow equivalence scan-chains spare-field-placed model-test spare-field-test pin-sites-test reset-random \
  reset-sim-rtl check-gate-enables check-floorplan check-slvt check-pass-bus check-bumps check-grade-design signoff-early \
  $(addprefix narrow:,ci-flow scan-chains spare-field-placed check-floorplan check-slvt check-pass-bus check-bumps \
  signoff-early)

.PHONY: ci model-test spare-field-test pin-sites-test
ci: ci-checks

# SCAN CHECKS
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst LVT,L,$(vt))_1x_220121a.lef) \
             $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
SCAN_LIBERTY := $(filter-out %FAKE.lib,$(foreach vt,$(VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*)))

.PHONY: scan-chains scan-chains-final scan-sim
scan-chains: place
	$(PYTHON) scripts/check_chains.py $(BUILD)/place/$(TOP).def --lef $(CELL_LEFS) --report $(BUILD)/place/chains.rpt \
	  --spares '$(SCAN_SPARES)'

# The clock tree step reorders the chains, so the final layout is traced as well.
scan-chains-final: finish
	$(PYTHON) scripts/check_chains.py $(FINAL)/$(TOP).def --lef $(CELL_LEFS) --order $(SCAN_ORDER) \
	  --report $(FINAL)/chains.rpt --spares '$(SCAN_SPARES)'

scan-sim: finish
	@mkdir -p $(SCAN_SIM_DIR)
	$(PYTHON) scripts/scan_sim.py --netlist $(FINAL)/$(TOP).v --chains $(SCAN_ORDER) \
	  --liberty $(SCAN_LIBERTY) --models $(foreach m,$(MACROS),$(PLATFORM_DIR)/verilog/$(m).v) --out $(SCAN_SIM_DIR)
	cd $(SCAN_SIM_DIR) && $(call simulate,files.f,scan_sim_tb)

# OWN IR CHECK
include scripts/ir.mk
