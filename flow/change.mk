# FUNCTIONAL ECO OF RELEASE 1.2
# The frozen RTL, bench and vectors stay as they are. The patches in eco/ are applied to a copy in the build folder,
# which the patched synthesis, the change stages on the release database and the change's sign-off read.
CHANGE_SRC := $(BUILD)/change_src
CHANGE_PATCHES := $(sort $(wildcard eco/*.patch))
CHANGE_RTL = $(filter-out $(CHANGE_SRC)/rtl/alcor_dstx.sv,$(sort $(wildcard $(CHANGE_SRC)/rtl/*.sv))) $(CHANGE_SRC)/rtl/alcor_dstx.sv
CHANGE_NETLIST := $(BUILD)/change_synth/$(TOP).v

.PHONY: change-source change-synth

change-source:
	@rm -rf $(CHANGE_SRC) && mkdir -p $(CHANGE_SRC)
	@cp -r rtl tb model design.json $(CHANGE_SRC)/ && mkdir -p $(CHANGE_SRC)/tests && cp -r tests/cases $(CHANGE_SRC)/tests/
	@for patch in $(CHANGE_PATCHES); do \
	  patch -s -p1 -d $(CHANGE_SRC) < $$patch || { echo "change-source: $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) flow/change_design.py $(CHANGE_SRC)/design.json $(CHANGE_SRC)
	@echo "change-source: $(words $(CHANGE_PATCHES)) patches applied in $(CHANGE_SRC)"

# The patched RTL goes through the release's synthesis script and settings unchanged.
change-synth: change-source
	@mkdir -p $(BUILD)/change_synth
	@SYNTH_DIR=$(BUILD)/change_synth SYNTH_SDC=constraints/func.sdc RTL_FILES="$(CHANGE_RTL)" \
	$(call STAMP,change_synth) --inputs $(CHANGE_RTL) $(SYNTHESIS_SCRIPT) $(FUNC_CONSTRAINTS) \
	  --outputs $(CHANGE_NETLIST) --settings "$(SYNTHESIS_VERSION)" "$(VTS)" "$(MACROS)" "$(THREADS)" "$(SYNTH_PARAMETERS)" \
	  -- $(synthesize)
	@$(PYTHON) flow/cell_counts.py $(CHANGE_NETLIST) > $(BUILD)/change_synth/units.txt
	@cat $(BUILD)/change_synth/units.txt

# CHANGE'S BENCH IN CI
# The patched bench runs on the patched RTL, with coverage and mutants at the release's bars, beside the flow.
CHANGE_CONFIG := signoff/$(TOP)_eco.toml

.PHONY: change-design change-model-test

change-design: change-source
	signoff run $(CHANGE_CONFIG) --only design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-change-design

change-model-test: change-source
	@cd $(CHANGE_SRC)/model && $(PYTHON) -m pytest -q -p no:cacheprovider
