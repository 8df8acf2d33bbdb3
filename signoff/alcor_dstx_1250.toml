# THE 1.25 GHz GRADE
# The release 2.0 layout at the grade that it is built for: its constraints (GRADE 1250), the bench with the core
# at 0.8 ns (design_1250.json), and the macros at the energy of a read at 1.25 GHz: 1.2 and 3.0 mW at 1.125 GHz
# scaled by 1.25 / 1.125.
include = ["signoff/alcor_dstx_1250.limits.toml", "signoff/alcor_dstx.common.toml", "signoff/alcor_dstx.sources.toml"]
design = "design_1250.json"

# The bench alone took 15 minutes to compile on the RTL, and gate simulation builds two netlists of over 50,000 cells.
patience = 2

[files]
synth = "build/synth/alcor_dstx.v"
def = "build/final/alcor_dstx.def"
gds = "build/final/alcor_dstx.gds"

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
