# THE NARROW SLICE AT 1.125 GHz
# The narrow slice's layout, built at 1.25 GHz, judged at 1.125 GHz with the standard slice's constraints, bench
# and macro power at this grade.
include = ["signoff/alcor_dstx_narrow.limits.toml", "signoff/alcor_dstx.common.toml", "signoff/alcor_dstx_narrow.sources.toml"]
design = "design.json"

# The bench alone took 15 minutes to compile on the RTL, and gate simulation builds two netlists of over 50,000 cells.
patience = 2

[files]
synth = "build/synth/alcor_dstx.v"
def = "build/narrow/final/alcor_dstx.def"
gds = "build/narrow/final/alcor_dstx.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# POWER AND IR DROP
[power]
workload = "test=workload"
mode = "func"
macro_mw = { fakeram7_256x34 = 1.2, fakeram_256x128 = 3.0 }
