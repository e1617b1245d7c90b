# Outline and utilization check

set design $::env(DESIGN)
source flow/$design/setup.tcl
set frozen_width $die_width
set frozen_height $die_height
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "outline: FAIL no database (set CHECK_DB)"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "outline: FAIL $message"
    incr failures
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc box_area {box} {
    global dbu
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

# Apply a deliberately wrong case when one is given.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "outline: applying case $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Measure the areas as sign-off does
# A standard cell is a CORE instance with a signal pin, so fill and decap cells are left out and tie cells count.
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set cell_count 0
set tap_area 0.0
set macro_area 0.0
set routed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [box_area [$inst getBBox]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {![string match CORE* $type]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signals 1
            break
        }
    }
    if {$signals} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    } elseif {$type eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    }
}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Report the outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [box_area $core]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "outline: die %.2f x %.2f um, %.0f um2, aspect %.3f" $die_width $die_height [box_area $die] $ratio]
puts [format "outline: core %.2f x %.2f um, %.0f um2" $core_width $core_height $core_area]
puts [format "outline: %d standard cells %.0f um2, taps %.0f um2, macros %.0f um2" $cell_count $cell_area $tap_area $macro_area]
puts [format "outline: utilization %.2f%% (sized at %.1f%%, at most %.1f%%)" $utilization $target_utilization $max_utilization]
if {$routed} {
    puts "outline: the database is routed"
} else {
    puts "outline: the database is not routed, so its cell area is short of the routed figure"
}

# Hold the frozen die and its aspect, and cap utilization
# The die and aspect are frozen at 4,128.00 by 1,179.36 um. Cell area recovered since then lowers utilization
# below the 53% that sized the die, which is allowed, while more than 54% would leave too little room to route.
set die_tolerance 0.01
set ratio_tolerance 0.1
if {abs($die_width - $frozen_width) > $die_tolerance || abs($die_height - $frozen_height) > $die_tolerance} {
    fail [format "die %.2f x %.2f um is not the frozen %.2f x %.2f um" $die_width $die_height $frozen_width $frozen_height]
}
if {$utilization > $max_utilization} {
    fail [format "utilization %.2f%% is over %.1f%%" $utilization $max_utilization]
}
if {abs($ratio - $aspect_ratio) > $ratio_tolerance} {
    fail [format "die aspect %.3f is not within %.2f of %.2f" $ratio $ratio_tolerance $aspect_ratio]
}

# Find the north row in channel order
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {cbuf[^0-9]*([0-9]+)} [$inst getName] -> channel]} {
        lappend buffers [list $channel $inst]
    }
}
set buffers [lmap entry [lsort -integer -index 0 $buffers] {lindex $entry 1}]
set buffer_count [llength $buffers]
set buffer_width 0.0
foreach inst $buffers {
    set box [$inst getBBox]
    set buffer_width [expr {$buffer_width + [um [expr {[$box xMax] - [$box xMin]}]]}]
}

# Check the carrier output gap between the second and third buffers
set pin_layer [$tech findLayer Metal2]
set pin_pitch [expr {$pin_spacing_tracks * [um [$pin_layer getPitch]]}]
set pins {}
foreach bterm [$block getBTerms] {
    if {[string match m_axis_* [$bterm getName]]} {
        lappend pins $bterm
    }
}
set gap_needed [expr {([llength $pins] - 1) * $pin_pitch + 2 * $macro_halo}]
set gap_left ""
if {$buffer_count < 3} {
    fail "found $buffer_count carrier buffers in the north row"
} elseif {![llength $pins]} {
    fail "no m_axis_ pins"
} else {
    set west [[lindex $buffers 1] getBBox]
    set east [[lindex $buffers 2] getBBox]
    set gap_left [um [$west xMax]]
    set gap_right [um [$east xMin]]
    set gap [expr {$gap_right - $gap_left}]
    puts [format "outline: carrier output gap %.2f to %.2f um, %.2f um wide, %.2f um needed for %d pins" \
        $gap_left $gap_right $gap $gap_needed [llength $pins]]
    if {$gap < $gap_needed} {
        fail [format "the carrier output gap is %.2f um, under the %.2f um that its pins and halos need" $gap $gap_needed]
    }
    set outside {}
    set lowest ""
    set highest ""
    foreach bterm $pins {
        set box [$bterm getBBox]
        set left [um [$box xMin]]
        set right [um [$box xMax]]
        if {[$box yMax] < [$die yMax] || $left < $gap_left + $macro_halo || $right > $gap_right - $macro_halo} {
            lappend outside [$bterm getName]
        }
        set lowest [expr {$lowest eq "" ? $left : min($lowest, $left)}]
        set highest [expr {$highest eq "" ? $right : max($highest, $right)}]
    }
    puts [format "outline: carrier output pins span %.2f to %.2f um" $lowest $highest]
    if {[llength $outside]} {
        fail "[llength $outside] carrier output pins lie outside the gap and its halos, first [lindex $outside 0]"
    }
}

# Check that the north row fits the core
set north_needed [expr {$buffer_width + ($buffer_count - 2) * $macro_spacing + $gap_needed}]
puts [format "outline: the north row needs %.2f um of the core's %.2f um" $north_needed $core_width]
if {$core_width < $north_needed} {
    fail [format "the core is %.2f um wide, under the %.2f um that the north row needs" $core_width $north_needed]
}

if {$failures} {
    puts "outline: $failures failures"
    exit 1
}
puts "outline: passed"
