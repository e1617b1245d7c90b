# Shared tie cells

# Serve each group of up to limit nearby inputs from one tie cell at the group's centre. Loads are cut in two along
# the longer side of their bounding box, at a multiple of limit so that every group but one of each value is full.
# A group whose pins lie more than span um apart (width plus height) is cut again at its widest gap.
proc share_tie_cells {limit span {net_type SIGNAL}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set span_dbu [expr {round($span * $dbu)}]
    set before 0
    set after 0
    set load_count 0
    set farthest 0

    foreach {master_name pin_name value} {sg13g2_tiehi L_HI hi sg13g2_tielo L_LO lo} {
        set master [$db findMaster $master_name]

        # Collect the inputs driven by every tie cell of this value
        set loads {}
        set old_cells {}
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $master} continue
            incr before
            set net [[$inst findITerm $pin_name] getNet]
            lappend old_cells $inst
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} {
                error "ties: [$inst getName] drives port [[lindex [$net getBTerms] 0] getName] on net [$net getName]"
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
                if {![[$iterm getInst] isPlaced]} {
                    error "ties: [$iterm getName /] is not placed"
                }
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    lassign [[$iterm getInst] getLocation] x y
                }
                lappend loads [list $iterm $x $y]
            }
        }

        # Split the loads into compact groups
        set pending {}
        if {[llength $loads]} {
            lappend pending $loads
        }
        set groups {}
        while {[llength $pending]} {
            set pending [lassign $pending part]
            set xs [lmap load $part {lindex $load 1}]
            set ys [lmap load $part {lindex $load 2}]
            set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set size [llength $part]
            if {$size == 1 || ($size <= $limit && $width + $height <= $span_dbu)} {
                lappend groups $part
                continue
            }
            set axis [expr {$width >= $height ? 1 : 2}]
            set sorted [lsort -integer -index $axis $part]
            if {$size <= $limit} {
                set cut 1
                set widest -1
                for {set i 1} {$i < $size} {incr i} {
                    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
                    if {$gap > $widest} {
                        set widest $gap
                        set cut $i
                    }
                }
            } else {
                set cut [expr {$limit * ((($size + $limit - 1) / $limit) / 2)}]
            }
            lappend pending [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
        }

        # Remove the old tie cells and their nets
        foreach load $loads {
            [lindex $load 0] disconnect
        }
        foreach inst $old_cells {
            set net [[$inst findITerm $pin_name] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                error "ties: net [$net getName] of [$inst getName] keeps a pin that is not an input"
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }

        # Place one tie cell at the centre of each group
        set half_width [expr {[$master getWidth] / 2}]
        set half_height [expr {[$master getHeight] / 2}]
        set index 0
        foreach group $groups {
            set xs [lmap load $group {lindex $load 1}]
            set ys [lmap load $group {lindex $load 2}]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            set x [expr {min(max($x - $half_width, [$core xMin]), [$core xMax] - 2 * $half_width)}]
            set y [expr {min(max($y - $half_height, [$core yMin]), [$core yMax] - 2 * $half_height)}]
            set tie [odb::dbInst_create $block $master "tie_${value}_$index"]
            set net [odb::dbNet_create $block "tie_${value}_net_$index"]
            if {$tie eq "NULL" || $net eq "NULL"} {
                error "ties: the name tie_${value}_$index is taken"
            }
            $net setSigType $net_type
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            [$tie findITerm $pin_name] connect $net
            set pin_x [expr {$x + $half_width}]
            set pin_y [expr {$y + $half_height}]
            foreach load $group {
                lassign $load iterm load_x load_y
                $iterm connect $net
                set farthest [expr {max($farthest, abs($load_x - $pin_x) + abs($load_y - $pin_y))}]
            }
            incr index
            incr after
            incr load_count [llength $group]
        }
    }

    set mean [expr {$after ? double($load_count) / $after : 0.0}]
    puts [format "ties: %d tie cells before, %d after, %d loads, %.2f loads each, farthest load %.1f um" \
        $before $after $load_count $mean [expr {double($farthest) / $dbu}]]
    return $after
}
