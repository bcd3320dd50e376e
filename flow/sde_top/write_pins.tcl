# Every signal pin of a routed top as a released_pin line: name, layer and box in database units.
read_db $::env(TOP_STAGE_DB)
set out [open $::env(TOP_PINS_TCL) w]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out [list released_pin [$bterm getName] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
close $out
