include = ["signoff/alcor_dstx.limits.toml", "signoff/alcor_dstx.common.toml"]
design = "build/metal_src/design.json"

# The bench alone took 15 minutes to compile on the RTL, and gate simulation builds two netlists of over 50,000 cells.
patience = 2

# The RTL with both patch sets, its synthesis and the metal ECO's layout on the spare field
[files]
synth = "build/metal_synth/alcor_dstx.v"
def = "build/metal/alcor_dstx.def"
gds = "build/metal/alcor_dstx.gds"

# CROSSINGS OF THE PACKET NUMBER THRESHOLD
[[crossing]]
scheme = "synchroniser"
from = ["u_pn_event_sync.request", "u_pn_event_sync.acknowledge"]
reason = "request level of the threshold event from the core and its acknowledge back, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_pn_event_sync.request_index"]
reason = "association index of the event, set with the request's rise and read only at the rise of the synchronized request"

# TARGETS OF THE METAL-ONLY ECO
# Derived in the run record before the run: no cell added, removed, resized or moved, and the changed nets alone
# laid: 13 new nets, the 32 threshold nets that gain a load, the two compare nets that lose one and the tie nets of
# the six modules whose spares are taken.
[[goal]]
figure = "cells_added"
max = 0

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
max = 53

# FROZEN SPARE BASE
# The ECO changes the masks from M1 to M5 and V1 to V4 (run record of the metal ECO). Every other mask is kept.
[frozen]
start = "build/spares/alcor_dstx.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change: spares are rewired, and no cell is added, moved or resized"
