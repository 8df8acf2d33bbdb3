include = ["signoff/alcor_dstx.limits.toml", "signoff/alcor_dstx.common.toml"]
design = "build/change_src/design.json"

# The bench alone took 15 minutes to compile on the RTL, and gate simulation builds two netlists of over 50,000 cells.
patience = 2

# The patched RTL, its synthesis and the layout of the change stages on the release 1.1 database
[files]
synth = "build/change_synth/alcor_dstx.v"
def = "build/change_final/alcor_dstx.def"
gds = "build/change_final/alcor_dstx.gds"

# CROSSINGS OF THE PACKET NUMBER THRESHOLD
[[crossing]]
scheme = "synchroniser"
from = ["u_pn_event_sync.request", "u_pn_event_sync.acknowledge"]
reason = "request level of the threshold event from the core and its acknowledge back, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_pn_event_sync.request_index"]
reason = "association index of the event, set with the request's rise and read only at the rise of the synchronized request"
