# Pin positions by edge

# Print each edge's pins in order with their layer and span, for the integration notes.
read_db $::env(PINS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set edges [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        error "pin_table: $name has [llength $pins] pins"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box yMax] >= [$die yMax]} {
        dict lappend edges north [list $x $name $layer]
    } elseif {[$box yMin] <= [$die yMin]} {
        dict lappend edges south [list $x $name $layer]
    } elseif {[$box xMin] <= [$die xMin]} {
        dict lappend edges west [list $y $name $layer]
    } elseif {[$box xMax] >= [$die xMax]} {
        dict lappend edges east [list $y $name $layer]
    } else {
        error "pin_table: $name is not on the die edge"
    }
}

foreach edge {north south west east} {
    if {![dict exists $edges $edge]} continue
    set pins [lsort -real -index 0 [dict get $edges $edge]]
    set first [lindex $pins 0 0]
    set last [lindex $pins end 0]
    set layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]
    puts [format "pins: %s %d pins on %s from %.2f to %.2f um" $edge [llength $pins] [join $layers ,] $first $last]
    foreach pin $pins {
        lassign $pin position name layer
        puts [format "pins: %s %.2f %s" $edge $position $name]
    }
}
