# Outline and utilization check

set design $::env(DESIGN)
source flow/$design/setup.tcl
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
puts [format "outline: utilization %.2f%% (target %.1f%%)" $utilization $target_utilization]
if {$routed} {
    puts "outline: the database is routed"
} else {
    puts "outline: the database is not routed, so its cell area is short of the routed figure"
}

# Hold utilization and aspect to the targets
# One point allows the core to snap to whole rows and sites at 53%, and 0.1 allows the die to do the same at 3.5:1.
set utilization_tolerance 1.0
set ratio_tolerance 0.1
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization %.2f%% is not within %.1f points of %.1f%%" $utilization $utilization_tolerance $target_utilization]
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

# Derive the outline for the target from this cell area and the core margins
# The die is held at the ratio, so the margins enter the quadratic for the core height.
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set needed_area [expr {($cell_area + $tap_area + $macro_area) / ($target_utilization / 100.0)}]
set linear [expr {2.0 * $aspect_ratio * $core_margin_y - 2.0 * $core_margin_x}]
set height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect_ratio * $needed_area)) / (2.0 * $aspect_ratio)}]
set width [expr {$needed_area / $height}]
set rows [expr {int(ceil($height / $row_height - 1e-9))}]
set sites [expr {int(ceil($width / $site_width - 1e-9))}]
set snapped_width [expr {$sites * $site_width}]
set snapped_height [expr {$rows * $row_height}]
set snapped_utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($snapped_width * $snapped_height)}]
set die_width_needed [expr {$snapped_width + 2.0 * $core_margin_x}]
set die_height_needed [expr {$snapped_height + 2.0 * $core_margin_y}]
puts [format "outline: at %.1f%% the core needs %.0f um2, %.2f x %.2f um at a %.2f:1 die" \
    $target_utilization $needed_area $width $height $aspect_ratio]
puts [format "outline: on the grid %d sites by %d rows, core %.2f x %.2f um (%.2f%%), die %.2f x %.2f um, aspect %.3f" \
    $sites $rows $snapped_width $snapped_height $snapped_utilization $die_width_needed $die_height_needed \
    [expr {$die_width_needed / $die_height_needed}]]
set north_needed [expr {$buffer_width + ($buffer_count - 2) * $macro_spacing + $gap_needed}]
puts [format "outline: the north row needs %.2f um of core width" $north_needed]
if {$snapped_width < $north_needed} {
    fail [format "the derived core is %.2f um wide, under the %.2f um that the north row needs" $snapped_width $north_needed]
}

if {$failures} {
    puts "outline: $failures failures"
    exit 1
}
puts "outline: passed"
