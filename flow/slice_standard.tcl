# OUTLINE
# Synthesis with GHASH_DIGIT 16 gives 12,153.4 um2, of which the macros' Liberty views take 6,041.2, so the cells
# take 6,112.2 um2. Each of the 9,238 flops that the scan step swaps grows by 0.0729 um2 (SDFHx1 against
# DFFHQNx1), which adds 673.5 um2. With the 6,184.5 um2 that the macros' outlines cover, 53% utilization needs a
# core of (6,785.7 + 6,184.5) / 0.53 = 24,472.1 um2.
#
# The height is 150.12 um (556 rows). The bumps lie on a 50 um checkerboard from the die origin, so rows of bumps
# at y = 0, 50, 100 and 150 all fall on the die and no corner is far from a feed. Slices stack with a 49.88 um
# routing channel, which makes the slice pitch 200 um, four bump pitches, so every slice sees the bumps as this one
# does. The width is fixed at 162.00 um (3,000 sites), which the same sum gave at the first synthesis with
# GHASH_DIGIT 16. The netlist has grown since, so the starting utilization is 12,970.2 / (162.00 x 150.12) = 53.3%.
# The aspect ratio is 1.08. Core and die are the same box.
set die_height 150.12
set die_width 162.00

# Slices stack with this channel between them, so that die height and channel make a pitch of 200 um.
set channel_height 49.88

# BUMPS
# Offset of the VDD bump nearest the die origin
set bump_offset_x 0.0
set bump_offset_y 0.0

# MACROS
# The table field stands flush with the south edge, 25 um short of the east edge.
set table_field_align south
set line_band_width 25.0

# PLACEMENT
# The passing bus registers of each edge stay in this many rows inside it.
set bus_rows 8

# PINS
# Line, AHB and test pins stand exactly where release 1.3 placed them.
set pin_sites pin_sites.tsv
set pin_sites_exact 1

# HOLD
# No extra delay on the scan inputs.
set scan_in_delay {}
