# THE NARROW SLICE AT 1.25 GHz
# The narrow slice's layout (136.89 x 177.66 um, for slice columns at most 137 um wide) at the grade that it is
# built for, with the power and outline goals of its limits. Constraints, bench and macro power are those of the
# standard slice at this grade.
include = ["signoff/alcor_dstx_narrow_1250.limits.toml", "signoff/alcor_dstx.common.toml", "signoff/alcor_dstx_narrow.sources.toml"]
design = "design_1250.json"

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
vars = { GRADE = "1250" }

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
macro_mw = { fakeram7_256x34 = 1.333, fakeram_256x128 = 3.333 }
