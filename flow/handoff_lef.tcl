read_db $::env(FINAL_DB)

# Every layer that the block uses is blocked over the whole die, because the chip routes nothing over a slice.
# The supply straps stay open as pins.
set cell $::env(HANDOFF_CELL)
set lef $::env(HANDOFF_DIR)/$cell.lef
write_abstract_lef -bloat_occupied_layers $lef

# The abstract takes the slice's cell name, which differs from the top module's on the narrow slice.
set design [[ord::get_db_block] getName]
set stream [open $lef]
set text [read $stream]
close $stream
set text [regsub -all -line "^(MACRO|END) $design\$" $text "\\1 $cell"]
set stream [open $lef w]
puts -nonewline $stream $text
close $stream
