include = ["signoff/alcor_dstx.limits.toml", "signoff/alcor_dstx.common.toml"]
design = "build/change_src/design.json"

# The bench alone took 15 minutes to compile on the RTL, and gate simulation builds two netlists of over 50,000 cells.
patience = 2

# Release 1.2's RTL and synthesis, and its layout with the spare field
[files]
synth = "build/change_synth/alcor_dstx.v"
def = "build/spares/alcor_dstx.def"
gds = "build/spares/alcor_dstx.gds"

# CROSSINGS OF THE PACKET NUMBER THRESHOLD
[[crossing]]
scheme = "synchroniser"
from = ["u_pn_event_sync.request", "u_pn_event_sync.acknowledge"]
reason = "request level of the threshold event from the core and its acknowledge back, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_pn_event_sync.request_index"]
reason = "association index of the event, set with the request's rise and read only at the rise of the synchronized request"

# TARGETS OF THE SPARE FIELD
# Derived in the run record before the run: 44 modules of 15 cells added, nothing removed, resized or moved, and
# only the modules' own tie nets laid.
[[goal]]
figure = "cells_added"
max = 660

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 88

# FROZEN LAYOUT OF RELEASE 1.2
[frozen]
start = "build/change_final/alcor_dstx.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "the spare field adds cells in free sites and their tie nets, and changes nothing of the design; its spare flops count as new registers and clock sinks, though each has its clock and inputs tied low and stands outside every tree and chain"
except = ["spare_x*_flop"]
