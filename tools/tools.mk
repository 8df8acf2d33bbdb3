# SYNTHESIS
SYNTHESIS := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version 2>/dev/null)

synthesize = $(SYNTHESIS) $(SYNTHESIS_SCRIPT)

# PLACE AND ROUTE
LAYOUT := laypnr
LAYOUT_VERSION := $(shell $(LAYOUT) -version 2>/dev/null)

# Each stage script runs in a fresh session that ends with the script. laypnr reads OpenROAD's Tcl.
layout = $(LAYOUT) -exit $(1)

# The layout scripts reach the router's own commands through these procs, which flow/setup.tcl sources.
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# LAYOUT VIEWS
# KLayout's Python module streams the GDS and draws the picture.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_VERSION := $(shell $(KLAYOUT_PYTHON) -c "import klayout.db as db; print(db.__version__)" 2>/dev/null)

layout_view = $(KLAYOUT_PYTHON) $(1)
