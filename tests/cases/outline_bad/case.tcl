# Wrong outline case

# Halve the die width
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set half [expr {[$die xMax] / 2}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $half [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {$half - ([$die xMax] - [$core xMax])}] [$core yMax]]

# Slide the third carrier buffer west against the second, over the carrier output pins
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {cbuf[^0-9]*([0-9]+)} [$inst getName] -> channel]} {
        set buffer($channel) $inst
    }
}
set box [$buffer(2) getBBox]
$buffer(2) setPlacementStatus PLACED
$buffer(2) setLocation [expr {[[$buffer(1) getBBox] xMax] + round($macro_spacing * $dbu)}] [$box yMin]
