# SPARE FIELD AND METAL-ONLY ECO OF RELEASE 1.3
# Release 1.2's patches stay as they are. The metal ECO's patches in eco/metal/ go on top of them in a copy of
# their own, which its synthesis, its stage and its sign-off read.
METAL_SRC := $(BUILD)/metal_src
METAL_PATCHES := $(CHANGE_PATCHES) $(sort $(wildcard eco/metal/*.patch))
METAL_RTL = $(filter-out $(METAL_SRC)/rtl/alcor_dstx.sv,$(sort $(wildcard $(METAL_SRC)/rtl/*.sv))) $(METAL_SRC)/rtl/alcor_dstx.sv
METAL_NETLIST := $(BUILD)/metal_synth/$(TOP).v

.PHONY: metal-source metal-synth

metal-source:
	$(call patched_source,$(METAL_SRC),$(METAL_PATCHES))

# The patched RTL goes through the release's synthesis script, for sign-off's equivalence and the bench on gates.
metal-synth: metal-source
	@mkdir -p $(BUILD)/metal_synth
	@SYNTH_DIR=$(BUILD)/metal_synth SYNTH_SDC=constraints/func.sdc RTL_FILES="$(METAL_RTL)" \
	$(call STAMP,metal_synth) --inputs $(METAL_RTL) $(SYNTHESIS_SCRIPT) $(FUNC_CONSTRAINTS) \
	  --outputs $(METAL_NETLIST) --settings "$(SYNTHESIS_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" "$(SYNTH_PARAMETERS)" \
	  -- $(synthesize)
	@$(PYTHON) flow/cell_counts.py $(METAL_NETLIST) > $(BUILD)/metal_synth/units.txt
	@cat $(BUILD)/metal_synth/units.txt

# SPARE FIELD IN THE BASE LAYERS
# Spare modules go into free sites of the release 1.2 final database with every start cell where it was, and their
# tie nets are routed with every other wire held. Each step saves a database.
SPARES_PLACE := $(BUILD)/spares_place
SPARES_ROUTE := $(BUILD)/spares_route
SPARES_FINAL := $(BUILD)/spares
SPARE_ROUTE_LAYERS := M2-M4
HELD_ROUTE = flow/held_route.tcl flow/splice_routes.py flow/held_database.tcl

# The routed nets of the held session replace their entries in the stage's DEF ($(1)), and the result is read back
# as the stage's database in folder $(2). $(3) lists the nets, and $(4) holds further options of the splice.
define held_splice
	@$(PYTHON) flow/splice_routes.py $(1) $(2)/held_route.def $(3) $(2)/2_routed.def $(4)
	@LAYOUT_DEF=$(2)/2_routed.def LAYOUT_DB=$(2)/2_routed.odb $(call layout,flow/held_database.tcl) \
	  > $(2)/held_database.log 2>&1 || { tail -20 $(2)/held_database.log; exit 1; }
endef

.PHONY: spares spares-place spares-route spares-finish spares-gds spares-picture spare-field

spares-place: change-finish
	@mkdir -p $(SPARES_PLACE)
	@START_DB=$(CHANGE_FINAL)/$(TOP).odb STAGE_DIR=$(SPARES_PLACE) \
	$(call STAMP,spares_place) --inputs $(CHANGE_FINAL)/$(TOP).odb $(SETUP) flow/change_sites.tcl flow/spares.tcl \
	  --outputs $(SPARES_PLACE)/1_spares.odb $(SPARES_PLACE)/1_spares.def $(SPARES_PLACE)/spare_nets.txt \
	  --settings "$(LAYOUT_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" \
	  -- $(call layout,flow/spares.tcl)
	@grep '^spares:' $(BUILD)/spares_place/spares_place.log

# The held route works on the DEF, and the stage's database is read back from the spliced DEF, which is also what
# sign-off reads.
spares-route: spares-place
	@mkdir -p $(SPARES_ROUTE)
	@LAYOUT_DEF=$(SPARES_PLACE)/1_spares.def ROUTE_NETS=$(SPARES_PLACE)/spare_nets.txt \
	  ROUTE_LAYERS=$(SPARE_ROUTE_LAYERS) STAGE_DIR=$(SPARES_ROUTE) \
	$(call STAMP,spares_route) --inputs $(SPARES_PLACE)/1_spares.def $(SPARES_PLACE)/spare_nets.txt $(SETUP) \
	  $(HELD_ROUTE) --outputs $(SPARES_ROUTE)/held_route.def \
	  --settings "$(LAYOUT_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" "$(SPARE_ROUTE_LAYERS)" \
	  -- $(call layout,flow/held_route.tcl)
	$(call held_splice,$(SPARES_PLACE)/1_spares.def,$(SPARES_ROUTE),$(SPARES_PLACE)/spare_nets.txt)

spares-finish: spares-route
	@mkdir -p $(SPARES_FINAL)
	@ROUTED_DB=$(SPARES_ROUTE)/2_routed.odb STAGE_DIR=$(SPARES_FINAL) \
	$(call STAMP,spares) --inputs $(SPARES_ROUTE)/2_routed.def $(SETUP) $(SCENES) flow/finish.tcl \
	  --outputs $(SPARES_FINAL)/$(TOP).odb $(SPARES_FINAL)/$(TOP).def $(SPARES_FINAL)/$(TOP).v $(SPARES_FINAL)/$(TOP).spef \
	  --settings "$(LAYOUT_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" \
	  -- $(call layout,flow/finish.tcl)
	@cat $(SPARES_FINAL)/summary.rpt

spares: spares-finish

spares-gds: spares-finish
	@$(call layout_view,flow/gds.py) $(SPARES_FINAL)/$(TOP).def $(SPARES_FINAL)/$(TOP).gds

spares-picture: spares-gds
	@$(call layout_view,flow/picture.py) $(SPARES_FINAL)/$(TOP).gds $(SPARES_FINAL)/$(TOP).png

# The plan's figures for the field (plan, Spare field): the farthest standard-cell site from an unused spare of each
# function, and the field's share of the placed instances.
SPARE_FIELD_LIMITS := --max-distance 25 --share 1.0 1.5

spare-field: spares-finish
	$(PYTHON) flow/spare_field.py $(SPARES_FINAL)/$(TOP).def --lef $(CELL_LEFS) $(SPARE_FIELD_LIMITS) \
	  --report $(SPARES_FINAL)/spare_field.txt

# METAL-ONLY ECO ON THE SPARE FIELD
# The netlist edit in eco/metal/ takes spares, and only the changed nets are routed, every other wire held. A net
# that only gains loads keeps its wires and gets branches on the lower layers.
METAL_EDIT := $(BUILD)/metal_edit
METAL_ROUTE := $(BUILD)/metal_route
METAL_FINAL := $(BUILD)/metal
METAL_ROUTE_LAYERS := M2-M7
METAL_NET_LAYERS := M2-M5

.PHONY: metal metal-edit metal-route metal-finish metal-gds metal-picture metal-spare-field

metal-edit: spares-finish
	@mkdir -p $(METAL_EDIT)
	@START_DB=$(SPARES_FINAL)/$(TOP).odb NETLIST_EDIT=eco/metal/netlist_edit.tcl STAGE_DIR=$(METAL_EDIT) \
	$(call STAMP,metal_edit) --inputs $(SPARES_FINAL)/$(TOP).odb eco/metal/netlist_edit.tcl $(SETUP) flow/metal_edit.tcl \
	  --outputs $(METAL_EDIT)/1_edit.odb $(METAL_EDIT)/1_edit.def $(METAL_EDIT)/metal_nets.txt \
	  $(METAL_EDIT)/metal_extended.txt \
	  --settings "$(LAYOUT_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" \
	  -- $(call layout,flow/metal_edit.tcl)
	@grep '^metal edit:' $(METAL_EDIT)/metal_edit.log

metal-route: metal-edit
	@mkdir -p $(METAL_ROUTE)
	@LAYOUT_DEF=$(METAL_EDIT)/1_edit.def ROUTE_NETS=$(METAL_EDIT)/metal_nets.txt \
	  EXTEND_NETS=$(METAL_EDIT)/metal_extended.txt ROUTE_LAYERS=$(METAL_ROUTE_LAYERS) \
	  NET_LAYERS=$(METAL_NET_LAYERS) STAGE_DIR=$(METAL_ROUTE) \
	$(call STAMP,metal_route) --inputs $(METAL_EDIT)/1_edit.def $(METAL_EDIT)/metal_nets.txt \
	  $(METAL_EDIT)/metal_extended.txt $(SETUP) $(HELD_ROUTE) --outputs $(METAL_ROUTE)/held_route.def \
	  --settings "$(LAYOUT_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" "$(METAL_ROUTE_LAYERS)" "$(METAL_NET_LAYERS)" \
	  -- $(call layout,flow/held_route.tcl)
	$(call held_splice,$(METAL_EDIT)/1_edit.def,$(METAL_ROUTE),$(METAL_EDIT)/metal_nets.txt,\
	  --extended $(METAL_EDIT)/metal_extended.txt)

metal-finish: metal-route
	@mkdir -p $(METAL_FINAL)
	@ROUTED_DB=$(METAL_ROUTE)/2_routed.odb STAGE_DIR=$(METAL_FINAL) \
	$(call STAMP,metal) --inputs $(METAL_ROUTE)/2_routed.def $(SETUP) $(SCENES) flow/finish.tcl \
	  --outputs $(METAL_FINAL)/$(TOP).odb $(METAL_FINAL)/$(TOP).def $(METAL_FINAL)/$(TOP).v $(METAL_FINAL)/$(TOP).spef \
	  --settings "$(LAYOUT_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" \
	  -- $(call layout,flow/finish.tcl)
	@cat $(METAL_FINAL)/summary.rpt

metal: metal-finish

metal-gds: metal-finish
	@$(call layout_view,flow/gds.py) $(METAL_FINAL)/$(TOP).def $(METAL_FINAL)/$(TOP).gds

metal-picture: metal-gds
	@$(call layout_view,flow/picture.py) $(METAL_FINAL)/$(TOP).gds $(METAL_FINAL)/$(TOP).png

# The field after the change: the spares it used are listed, and the rest keep the plan's distances except for the
# functions that the change took around the threshold flops (plan, Spare field).
METAL_FIELD_LIMITS := $(SPARE_FIELD_LIMITS) --max-distance and2=30 --max-distance and4a=45 --max-distance and4b=45

metal-spare-field: metal-finish
	$(PYTHON) flow/spare_field.py $(METAL_FINAL)/$(TOP).def --lef $(CELL_LEFS) $(METAL_FIELD_LIMITS) \
	  --report $(METAL_FINAL)/spare_field.txt

# SIGN-OFF AND OWN CHECKS OF THE SPARE BASE AND THE METAL ECO
# The release's own checks run on each layout in folders of their own. The chains are those of the change, since
# neither stage touches them.
SPARES_CONFIG := signoff/$(TOP)_spares.toml
METAL_CONFIG := signoff/$(TOP)_metal.toml
SPARES_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_spares
METAL_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_metal
SPARES_CHECKS := $(BUILD)/spares_checks
METAL_CHECKS := $(BUILD)/metal_checks
SPARES_LAYOUT_VARS = FINAL=$(SPARES_FINAL) SCAN_ORDER=$(CHANGE_DIR)/scan_chains.tsv SCAN_SPARES='spare_x*_flop' \
  SCAN_SIM_DIR=$(SPARES_CHECKS)/scan_sim RESET_SIM_DIR=$(SPARES_CHECKS)/reset_sim \
  KEY_RESIDUE_DIR=$(SPARES_CHECKS)/key_residue IR_DIR=$(SPARES_CHECKS)/ir IR_SIGNOFF_RUN=$(SPARES_SIGNOFF_OUT) \
  HANDOFF_DIR=$(BUILD)/handoff_spares
METAL_LAYOUT_VARS = FINAL=$(METAL_FINAL) SCAN_ORDER=$(CHANGE_DIR)/scan_chains.tsv SCAN_SPARES='spare_x*_flop' \
  SCAN_SIM_DIR=$(METAL_CHECKS)/scan_sim RESET_SIM_DIR=$(METAL_CHECKS)/reset_sim \
  KEY_RESIDUE_DIR=$(METAL_CHECKS)/key_residue IR_DIR=$(METAL_CHECKS)/ir IR_SIGNOFF_RUN=$(METAL_SIGNOFF_OUT) \
  HANDOFF_DIR=$(BUILD)/handoff
METAL_KEEP := $(CHANGE_KEEP) $(addprefix -o ,spares-finish spares-gds metal-finish metal-gds)

.PHONY: spares-signoff-run spares-own-checks spares-scan-chains spares-scan-sim spares-reset-sim spares-key-residue \
  spares-ir-check spares-handoff metal-signoff-run metal-release metal-own-checks metal-scan-chains metal-scan-sim \
  metal-reset-sim metal-key-residue metal-ir-check metal-design metal-model-test

spares-signoff-run:
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_JOBS) --out $(SPARES_SIGNOFF_OUT)

spares-own-checks:
	@$(MAKE) --no-print-directory own-checks LAYOUT_DEF=$(SPARES_FINAL)/$(TOP).def

spares-scan-chains:
	@$(MAKE) --no-print-directory $(METAL_KEEP) scan-chains-final $(SPARES_LAYOUT_VARS)

spares-scan-sim spares-reset-sim spares-key-residue spares-ir-check:
	@$(MAKE) --no-print-directory $(METAL_KEEP) $(patsubst spares-%,%,$@) $(SPARES_LAYOUT_VARS)

spares-handoff: spares-gds
	@$(MAKE) --no-print-directory handoff-views $(SPARES_LAYOUT_VARS)

metal-signoff-run:
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) --out $(METAL_SIGNOFF_OUT)

metal-release:
	signoff run $(METAL_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(TOP)_metal_release

metal-own-checks:
	@$(MAKE) --no-print-directory own-checks LAYOUT_DEF=$(METAL_FINAL)/$(TOP).def

metal-scan-chains:
	@$(MAKE) --no-print-directory $(METAL_KEEP) scan-chains-final $(METAL_LAYOUT_VARS)

metal-scan-sim metal-reset-sim metal-key-residue metal-ir-check:
	@$(MAKE) --no-print-directory $(METAL_KEEP) $(patsubst metal-%,%,$@) $(METAL_LAYOUT_VARS)

# THE METAL ECO'S BENCH IN CI
# The bench of both patch sets runs on the RTL with both, with coverage and mutants at the release's bars.
metal-design: metal-source
	signoff run $(METAL_CONFIG) --only design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-metal-design

metal-model-test: metal-source
	@cd $(METAL_SRC)/model && $(PYTHON) -m pytest -q -p no:cacheprovider
