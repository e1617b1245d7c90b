# Clock tree balance by buffer size, on placement estimates at the slow corner
#
# The tree is built by structure (flow/$design/clock_core.tcl): every flip-flop sits the same number of cells below
# the clock port, and no delay buffer or dummy load is added. What structure leaves is the spread of wire and load
# from one branch to another. This step sizes the branch buffers below the taps, one size step a round: a subtree
# whose flip-flops all arrive later than the window around the median takes its top buffer one size up, and one
# whose flip-flops all arrive earlier one size down. A buffer whose sinks read more clock-pin slew than the cap goes
# one size up and is never made smaller again. The trunk (port, trunk, column and tap buffers) keeps its cells, so
# that both ends of the axis keep paths of equal length; taps are sized up for slew only.
# No cell is added or removed, and no cell moves: legalization follows in the tree stage.

source flow/clock_report.tcl

set clock_balance_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The clock network below a port: each cell's child cells and the flip-flop clock pins that it drives
proc clock_balance_walk {port} {
    set block [ord::get_db_block]
    set children [dict create]
    set flops [dict create]
    set order {}
    set queue [list [list [[$block findBTerm $port] getNet] ""]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parent
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_*gcp* $master]} {
                set name [$inst getName]
                dict lappend children $parent $name
                lappend order $name
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend queue [list [$other getNet] $name]
                    }
                }
            } elseif {[string match sg13g2_*df* $master]} {
                dict lappend flops $parent [tree_pin $iterm]
            }
        }
    }
    return [list $children $flops $order]
}

proc clock_balance_step {inst direction} {
    global clock_balance_sizes
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $clock_balance_sizes $master]
    if {$index < 0} { return 0 }
    set next [expr {$index + $direction}]
    if {$next < 0 || $next >= [llength $clock_balance_sizes]} { return 0 }
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_balance_sizes $next]]
    return 1
}

# port: clock port; clock: its clock; rounds: at most this many rounds; window: half width around the median (ns);
# slew_cap: clock-pin slew above which a driver goes one size up (ns); fixed: patterns of cells that keep their size
# for arrival; slew_only: those of them that may still go up for slew; rehang: patterns of trunk nodes whose gated
# branches may move one node up
proc balance_clock_by_size {port clock rounds window slew_cap fixed slew_only rehang} {
    set block [ord::get_db_block]
    set floor [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        foreach side {max min} {
            sta::worst_slack_scene [sta::find_scene slow] $side
        }
        lassign [clock_balance_walk $port] children flops order
        # Late arrival and slew of each cell's own flip-flops, and of every pin that it drives
        set arrival [dict create]
        set all {}
        dict for {name pins} $flops {
            foreach pin $pins {
                set found [tree_arrivals $pin slow max]
                if {![dict exists $found $clock]} continue
                set value [dict get $found $clock]
                dict lappend arrival $name $value
                lappend all $value
            }
        }
        set sorted [lsort -real $all]
        set count [llength $sorted]
        if {!$count} {
            error "clock balance: no flip-flop of $clock below $port has an arrival"
        }
        set median [lindex $sorted [expr {$count / 2}]]
        set low [expr {$median - $window}]
        set earliest [lindex $sorted 0]
        set high [expr {$median + $window}]
        # Range of each subtree, bottom up
        set range [dict create]
        foreach name [lreverse $order] {
            set values {}
            if {[dict exists $arrival $name]} { set values [dict get $arrival $name] }
            if {[dict exists $children $name]} {
                foreach child [dict get $children $name] {
                    if {[dict exists $range $child]} { lappend values {*}[dict get $range $child] }
                }
            }
            if {[llength $values]} {
                dict set range $name [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
            }
        }
        puts [format "clock balance: %s round %d: %d flip-flops, median %.3f, min %.3f, max %.3f, skew %.3f ns" \
            $clock $round $count $median [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
        # A gated branch on a trunk node whose latest flip-flops lie after the window, and whose earliest would still
        # lie after the earliest of the tree, moves one node up where its parent node has room: that takes one cell
        # out of its path rather than adding any
        set moved 0
        foreach name $order {
            set inst [$block findInst $name]
            if {![string match sg13g2_*gcp* [[$inst getMaster] getName]] || ![dict exists $range $name]} continue
            set clock_pin [$inst findITerm CLK]
            set node_net [$clock_pin getNet]
            set node [[$node_net getFirstOutput] getInst]
            set node_in [[$node findITerm A] getNet]
            if {[$node_in getFirstOutput] eq "NULL"} continue
            set parent [[$node_in getFirstOutput] getInst]
            set hangs 0
            foreach pattern $rehang {
                if {[string match $pattern [$node getName]]} { set hangs 1 }
            }
            if {!$hangs || ![string match clkcolumn_* [$parent getName]]} continue
            set parent_net [[$parent findITerm X] getNet]
            set parent_loads 0
            foreach iterm [$parent_net getITerms] {
                if {[$iterm isInputSignal]} { incr parent_loads }
            }
            if {$parent_loads >= 8} continue
            set step [expr {[dict get [tree_arrivals [tree_pin [$node findITerm A]] slow max] $clock] - \
                [dict get [tree_arrivals [tree_pin [$parent findITerm A]] slow max] $clock]}]
            lassign [dict get $range $name] first last
            if {$last > $high && $first - $step > $earliest + $step / 4.0} {
                $clock_pin disconnect
                $clock_pin connect $parent_net
                incr moved
                puts [format "clock balance: %s (%.3f to %.3f ns) moves from %s to %s, %.3f ns earlier" \
                    $name $first $last [$node getName] [$parent getName] $step]
            }
        }
        if {$moved} {
            puts "clock balance: $clock round $round: $moved gated branches one trunk node up"
            continue
        }
        # Slew first: every driver whose sinks read over the cap goes one size up
        set changed [dict create]
        set slewed 0
        foreach name $order {
            set inst [$block findInst $name]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set fixed_cell 0
            foreach pattern $fixed {
                if {[string match $pattern $name]} { set fixed_cell 1 }
            }
            set may_slew [expr {!$fixed_cell}]
            foreach pattern $slew_only {
                if {[string match $pattern $name]} { set may_slew 1 }
            }
            if {!$may_slew} continue
            set worst 0.0
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set worst [expr {max($worst, [get_property [tree_pin $iterm] slew_max])}]
            }
            if {$worst > $slew_cap && [clock_balance_step $inst 1]} {
                dict set changed $name 1
                dict set floor $name [[$inst getMaster] getName]
                incr slewed
            }
        }
        # Then arrival, top down: the highest subtree wholly outside the window takes one step
        set up 0
        set down 0
        set stack [lreverse [expr {[dict exists $children ""] ? [dict get $children ""] : {}}]]
        while {[llength $stack]} {
            set name [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {![dict exists $range $name]} continue
            lassign [dict get $range $name] first last
            set inst [$block findInst $name]
            set sizable [string match sg13g2_buf_* [[$inst getMaster] getName]]
            foreach pattern $fixed {
                if {[string match $pattern $name]} { set sizable 0 }
            }
            if {$sizable && ![dict exists $changed $name]} {
                if {$first > $high && [clock_balance_step $inst 1]} {
                    dict set changed $name 1
                    incr up
                    continue
                }
                if {$last < $low} {
                    set master [[$inst getMaster] getName]
                    if {!([dict exists $floor $name] && [dict get $floor $name] eq $master) && [clock_balance_step $inst -1]} {
                        dict set changed $name 1
                        incr down
                        continue
                    }
                }
            }
            if {[dict exists $children $name]} {
                lappend stack {*}[lreverse [dict get $children $name]]
            }
        }
        puts "clock balance: $clock round $round: $slewed sized up for slew, $up up and $down down for arrival"
        if {$slewed + $up + $down == 0} break
    }
}
