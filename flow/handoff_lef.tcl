read_db $::env(FINAL_DB)

# Every layer that the block uses is blocked over the whole die, because the chip routes nothing over a slice.
# The supply straps stay open as pins.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(TOP).lef
