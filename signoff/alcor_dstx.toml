include = ["signoff/alcor_dstx.limits.toml", "signoff/alcor_dstx.common.toml"]
design = "design.json"

# The bench alone took 15 minutes to compile on the RTL, and gate simulation builds two netlists of over 50,000 cells.
patience = 2

[files]
synth = "build/synth/alcor_dstx.v"
def = "build/final/alcor_dstx.def"
gds = "build/final/alcor_dstx.gds"
