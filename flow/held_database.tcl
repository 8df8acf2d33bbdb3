source [file join [file dirname [info script]] setup.tcl]

# The spliced DEF becomes the stage's database, and the spares stay dont_touch in it.
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr spares
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [string match spare_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}
puts "held database: $spares spare cells kept"
write_db $::env(LAYOUT_DB)
