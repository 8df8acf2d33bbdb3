# FUNCTIONAL ECO OF RELEASE 1.2
# The frozen RTL, bench and vectors stay as they are. The patches in eco/ are applied to a copy in the build folder,
# which the patched synthesis, the change stages on the release database and the change's sign-off read.
CHANGE_SRC := $(BUILD)/change_src
CHANGE_PATCHES := $(sort $(wildcard eco/*.patch))
CHANGE_RTL = $(filter-out $(CHANGE_SRC)/rtl/alcor_dstx.sv,$(sort $(wildcard $(CHANGE_SRC)/rtl/*.sv))) $(CHANGE_SRC)/rtl/alcor_dstx.sv
CHANGE_NETLIST := $(BUILD)/change_synth/$(TOP).v

.PHONY: change-source change-synth

# A copy of the release's sources with patches applied in order: $(1) is the folder, $(2) the patches.
define patched_source
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r rtl tb model design.json $(1)/ && mkdir -p $(1)/tests && cp -r tests/cases $(1)/tests/
	@for patch in $(2); do \
	  patch -s -p1 -d $(1) < $$patch || { echo "$@: $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) flow/change_design.py $(1)/design.json $(1)
	@echo "$@: $(words $(2)) patches applied in $(1)"
endef

change-source:
	$(call patched_source,$(CHANGE_SRC),$(CHANGE_PATCHES))

# The patched RTL goes through the release's synthesis script and settings unchanged.
change-synth: change-source
	@mkdir -p $(BUILD)/change_synth
	@SYNTH_DIR=$(BUILD)/change_synth SYNTH_SDC=constraints/func.sdc RTL_FILES="$(CHANGE_RTL)" \
	$(call STAMP,change_synth) --inputs $(CHANGE_RTL) $(SYNTHESIS_SCRIPT) $(FUNC_CONSTRAINTS) \
	  --outputs $(CHANGE_NETLIST) --settings "$(SYNTHESIS_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" "$(SYNTH_PARAMETERS)" \
	  -- $(synthesize)
	@$(PYTHON) flow/cell_counts.py $(CHANGE_NETLIST) > $(BUILD)/change_synth/units.txt
	@cat $(BUILD)/change_synth/units.txt

# CHANGE STAGES ON THE RELEASE DATABASE
# The cones of the changed registers are copied from the patched synthesis into the release's final database, and
# the new cells are placed, scanned, clocked and routed with every start cell kept. Each step saves a database.
RELEASE_DB := $(BUILD)/final/$(TOP).odb
RELEASE_DEF := $(BUILD)/final/$(TOP).def
CHANGE_CONES := $(BUILD)/change_cones
CHANGE_NETLIST_DIR := $(BUILD)/change_netlist
CHANGE_PLACE := $(BUILD)/change_place
CHANGE_DIR := $(BUILD)/change_scan
CHANGE_ROUTE := $(BUILD)/change_route
CHANGE_FINAL := $(BUILD)/change_final
CHANGE_LIST := $(CHANGE_NETLIST_DIR)/1_cones.json
CHANGE_COMMON = $(SETUP) flow/change_sites.tcl flow/change_records.py flow/port_budgets.tcl
CONE_LIBERTY = $(SCAN_LIBERTY) $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

.PHONY: change change-cones change-netlist change-place change-scan change-route change-finish change-gds \
  change-picture

change-cones: change-synth synth
	@mkdir -p $(CHANGE_CONES)
	@$(call STAMP,change_cones) --inputs $(NETLIST) $(CHANGE_NETLIST) flow/change_cones.py $(CONE_LIBERTY) \
	  --outputs $(CHANGE_CONES)/cones.json \
	  -- $(PYTHON) flow/change_cones.py $(NETLIST) $(CHANGE_NETLIST) --liberty $(CONE_LIBERTY) \
	  --out $(CHANGE_CONES)/cones.json

change-netlist: change-cones finish
	@mkdir -p $(CHANGE_NETLIST_DIR)
	@RELEASE_DB=$(RELEASE_DB) CONES=$(CHANGE_CONES)/cones.json STAGE_DIR=$(CHANGE_NETLIST_DIR) \
	$(call STAMP,change_netlist) --inputs $(RELEASE_DB) $(CHANGE_CONES)/cones.json $(SETUP) flow/change_netlist.tcl \
	  --outputs $(CHANGE_NETLIST_DIR)/1_cones.odb $(CHANGE_LIST) \
	  --settings "$(LAYOUT_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" \
	  -- $(call layout,flow/change_netlist.tcl)

change-place: change-netlist
	@mkdir -p $(CHANGE_PLACE)
	@CHANGE_DB=$(CHANGE_NETLIST_DIR)/1_cones.odb CHANGE_LIST=$(CHANGE_LIST) CHAIN_ORDER=$(BUILD)/cts/scan_chains.tsv \
	  STAGE_DIR=$(CHANGE_PLACE) \
	$(call STAMP,change_place) --inputs $(CHANGE_NETLIST_DIR)/1_cones.odb $(CHANGE_LIST) $(BUILD)/cts/scan_chains.tsv \
	  $(CHANGE_COMMON) flow/change_place.tcl --outputs $(CHANGE_PLACE)/2_place.odb \
	  --settings "$(LAYOUT_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" \
	  -- $(call layout,flow/change_place.tcl)

change-scan: change-place
	@mkdir -p $(CHANGE_DIR)
	@PLACED_DB=$(CHANGE_PLACE)/2_place.odb CHANGE_LIST=$(CHANGE_LIST) CHAIN_ORDER=$(BUILD)/cts/scan_chains.tsv \
	  STAGE_DIR=$(CHANGE_DIR) \
	$(call STAMP,change_scan) --inputs $(CHANGE_PLACE)/2_place.odb $(CHANGE_LIST) $(BUILD)/cts/scan_chains.tsv \
	  $(CHANGE_COMMON) flow/change_scan.tcl flow/change_chains.py \
	  --outputs $(CHANGE_DIR)/3_scan.odb $(CHANGE_DIR)/3_scan.def $(CHANGE_DIR)/scan_chains.tsv \
	  --settings "$(LAYOUT_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" \
	  -- $(call layout,flow/change_scan.tcl)
	@$(PYTHON) scripts/check_chains.py $(CHANGE_DIR)/3_scan.def --lef $(CELL_LEFS) --order $(CHANGE_DIR)/scan_chains.tsv \
	  --report $(CHANGE_DIR)/chains.rpt
	@$(PYTHON) flow/change_except.py --list $(CHANGE_LIST) --clocks $(CHANGE_DIR)/3_scan_clocks.tsv --check $(CHANGE_CONFIG)

change-route: change-scan
	@mkdir -p $(CHANGE_ROUTE)
	@SCAN_DB=$(CHANGE_DIR)/3_scan.odb START_DEF=$(RELEASE_DEF) STAGE_DIR=$(CHANGE_ROUTE) \
	$(call STAMP,change_route) --inputs $(CHANGE_DIR)/3_scan.odb $(RELEASE_DEF) $(CHANGE_COMMON) $(SCENES) \
	  flow/change_route.tcl --outputs $(CHANGE_ROUTE)/4_repair.odb $(CHANGE_ROUTE)/4_repair.def \
	  --settings "$(LAYOUT_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" \
	  -- $(call layout,flow/change_route.tcl)
	@cat $(CHANGE_ROUTE)/4_summary.rpt

change: change-route

# The release's last stage fills the rows and writes the final database, netlist and parasitics.
change-finish: change-route
	@mkdir -p $(CHANGE_FINAL)
	@ROUTED_DB=$(CHANGE_ROUTE)/4_repair.odb STAGE_DIR=$(CHANGE_FINAL) \
	$(call STAMP,change_final) --inputs $(CHANGE_ROUTE)/4_repair.odb $(SETUP) $(SCENES) flow/finish.tcl \
	  --outputs $(CHANGE_FINAL)/$(TOP).odb $(CHANGE_FINAL)/$(TOP).def $(CHANGE_FINAL)/$(TOP).v $(CHANGE_FINAL)/$(TOP).spef \
	  --settings "$(LAYOUT_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" \
	  -- $(call layout,flow/finish.tcl)
	@cat $(CHANGE_FINAL)/summary.rpt

change-gds: change-finish
	@$(call layout_view,flow/gds.py) $(CHANGE_FINAL)/$(TOP).def $(CHANGE_FINAL)/$(TOP).gds

change-picture: change-gds
	@$(call layout_view,flow/picture.py) $(CHANGE_FINAL)/$(TOP).gds $(CHANGE_FINAL)/$(TOP).png

# CHANGE'S BENCH IN CI
# The patched bench runs on the patched RTL, with coverage and mutants at the release's bars, beside the flow.
CHANGE_CONFIG := signoff/$(TOP)_eco.toml

.PHONY: change-design change-model-test

change-design: change-source
	signoff run $(CHANGE_CONFIG) --only design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-change-design

change-model-test: change-source
	@cd $(CHANGE_SRC)/model && $(PYTHON) -m pytest -q -p no:cacheprovider

# SIGN-OFF AND OWN CHECKS OF THE CHANGE'S LAYOUT
# The release's own checks run again on the change's final layout and chains, each in folders of its own.
CHANGE_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_eco
CHANGE_CHECKS := $(BUILD)/change_checks
CHANGE_LAYOUT_VARS = FINAL=$(CHANGE_FINAL) SCAN_ORDER=$(CHANGE_DIR)/scan_chains.tsv \
  SCAN_SIM_DIR=$(CHANGE_CHECKS)/scan_sim RESET_SIM_DIR=$(CHANGE_CHECKS)/reset_sim \
  KEY_RESIDUE_DIR=$(CHANGE_CHECKS)/key_residue IR_DIR=$(CHANGE_CHECKS)/ir IR_SIGNOFF_RUN=$(CHANGE_SIGNOFF_OUT) \
  HANDOFF_DIR=$(BUILD)/handoff
CHANGE_KEEP := $(addprefix -o ,finish gds change-finish change-gds)

.PHONY: change-signoff-run change-release change-own-checks change-scan-chains change-scan-sim change-reset-sim \
  change-key-residue change-ir-check

change-signoff-run:
	signoff run $(CHANGE_CONFIG) -j $(SIGNOFF_JOBS) --out $(CHANGE_SIGNOFF_OUT)

change-release:
	signoff run $(CHANGE_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(TOP)_eco_release

change-own-checks:
	@$(MAKE) --no-print-directory own-checks LAYOUT_DEF=$(CHANGE_FINAL)/$(TOP).def

change-scan-chains:
	@$(MAKE) --no-print-directory $(CHANGE_KEEP) scan-chains-final $(CHANGE_LAYOUT_VARS)

change-scan-sim:
	@$(MAKE) --no-print-directory $(CHANGE_KEEP) scan-sim $(CHANGE_LAYOUT_VARS)

change-reset-sim:
	@$(MAKE) --no-print-directory $(CHANGE_KEEP) reset-sim $(CHANGE_LAYOUT_VARS)

change-key-residue:
	@$(MAKE) --no-print-directory $(CHANGE_KEEP) key-residue $(CHANGE_LAYOUT_VARS)

change-ir-check:
	@$(MAKE) --no-print-directory $(CHANGE_KEEP) ir-check $(CHANGE_LAYOUT_VARS)
