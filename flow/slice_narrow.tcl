# OUTLINE
# The line card's slice column is at most 137 um wide. The standard slice's 24,319.4 um2 keeps the same cells and
# macros at 53%, so the width is cut to 2,535 sites (136.89 um) and the height raised to 658 rows (177.66 um),
# 24,319.9 um2 at an aspect ratio of 1.298 against the 1.3 allowed. Core and die are the same box.
set die_height 177.66
set die_width 136.89
set most_die_width 137.0

# Slices stack at the standard slice's pitch of 200 um, four bump pitches, so every slice of the column sees the
# bumps in the same phase.
set channel_height 22.34

# BUMPS
# Three columns and four rows of the 50 um checkerboard fall on the die. The array is centred on it, because the
# corners are then about 66 um from a feed of their own net and the mesh drops about as much as on the standard
# slice. The chip gives the column this offset.
set bump_offset_x 18.45
set bump_offset_y 13.83

# MACROS
# The table field is centred in height, so that about 24 um of full-width rows stay above and below it for the
# passing bus registers at both edges. Band 3 keeps 16 um for the line path east of the field, and band 1 the
# remaining 32.7 um between the frame buffers and the field.
set table_field_align centre
set line_band_width 16.0

# PLACEMENT
# The 576 registers of each edge need about 778 um of row. Eight rows across 136.89 um hold them at 71%, and with
# their port buffers and the pass_in hold cells those rows filled up, so that the hold repair found no room for the
# cells that the scan inputs need at the first flop of each chain. Ten rows leave the room.
set bus_rows 10

# PINS
# The line, AHB and test pins keep the standard slice's order along each edge, scaled to this outline, and each
# takes the free track nearest to its place.
set pin_sites pin_sites_narrow.tsv
set pin_sites_exact 0

# HOLD
# Each scan input takes four HB4 delay cells ahead of the hold repair, about 120 ps at FF. The worst scan input
# needs about 83 ps in the flow's timing, and the hand-off's resolved shift constraints time group 2's scan inputs
# against a register clock pin 33 ps ahead of the group's mean at FF; its hold reports read -4.3 ps without them.
set scan_in_delay {HB4xp67_ASAP7_75t_L 4}
