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
