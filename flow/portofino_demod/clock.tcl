# portofino_demod clock tree

# Cluster at most eight sinks a leaf buffer, because the kit's Liberty caps every net at a fanout of eight.
# Buffers 250 um apart on the trunk kept the insertion delay under 2 ns across the 3.4 mm outline, against 2.8 ns at 100 um.
# Only the root takes sg13g2_buf_16. With it in the list the tree used 3,125 of them, and the ungated part alone
# made idle power 16.8% of full load, over the 15% limit.
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 50 \
    -distance_between_buffers 250

# The tree builder hangs every leaf cluster of a small gated branch on the branch's root buffer:
# in run 007 ten such roots drove 16 or 32 loads against the fanout limit of eight.
# Split each clock net over the limit by halving its loads along the longer side of their bounding box,
# and drive each part from a buffer at the part's centre.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]]
}

proc split_clock_fanout {limit buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set over {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    lassign [[$iterm getInst] getLocation] x y
                }
                lappend loads [list [$iterm getName /] $x $y]
            }
        }
        if {[llength $loads] > $limit} {
            lappend over [list [$net getName] $loads]
        }
    }
    set added 0
    set net_index 0
    foreach entry $over {
        lassign $entry net_name loads
        set parts [split_loads $loads $limit]
        if {[llength $parts] > $limit} {
            error "clock net $net_name has [llength $loads] loads, too many for one level of split buffers"
        }
        set index 0
        foreach part $parts {
            set xs [lmap load $part {lindex $load 1}]
            set ys [lmap load $part {lindex $load 2}]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
            set pins [lmap load $part {lindex $load 0}]
            insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $pins -location [list $x $y] \
                -buffer_name "clksplit_${net_index}_$index" -net_name "clksplitnet_${net_index}_$index"
            incr index
            incr added
        }
        puts "clock split: $net_name, [llength $loads] loads in [llength $parts] parts"
        incr net_index
    }
    # Mark the new nets as clock nets, like the rest of the tree
    foreach net [$block getNets] {
        if {[string match clksplitnet_* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    puts "clock split: $added buffers on [llength $over] nets"
}
split_clock_fanout 8 sg13g2_buf_8

# The SoC delivers s_axil_aclk edge-aligned with clk, and the two clocks are timed together.
# The register port sits at the west edge next to its clock pin, so its tree is about 2.3 ns shorter than the
# core clock's at the slow corner (run 009's first tree): core-to-register paths lost that much setup, and
# register-to-core paths needed 1.8 ns of hold delay cells. Delay the register clock at its root with a chain of
# clock buffers until the mean arrivals at the two clocks' registers are within half a buffer of each other.
proc register_clock_mean {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "no register clock pin of $clock has an arrival"
    }
    return [expr {$total / $count}]
}

proc balance_clock_root {late_clock early_clock port buffer_cell max_buffers} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    # Just inside the core, in front of the pin
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
    for {set count 0} {$count < $max_buffers} {incr count} {
        estimate_parasitics -placement
        set late [register_clock_mean $late_clock]
        set early [register_clock_mean $early_clock]
        set gap [expr {$late - $early}]
        if {$count == 0} {
            puts [format "clock balance: mean arrival %s %.3f ns, %s %.3f ns" $late_clock $late $early_clock $early]
        }
        if {$gap < 0.05} break
        set net [$bterm getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            lappend loads [$iterm getName /]
        }
        insert_buffer -buffer_cell $buffer_cell -net [$net getName] -load_pins $loads -location [list $x $y] \
            -buffer_name "clkbalance_$count" -net_name "clkbalancenet_$count"
        foreach iterm [$net getITerms] {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    [$out getNet] setSigType CLOCK
                }
            }
        }
    }
    estimate_parasitics -placement
    puts [format "clock balance: %d buffers ahead of %s; mean arrival %s %.3f ns, %s %.3f ns" $count $port \
        $late_clock [register_clock_mean $late_clock] $early_clock [register_clock_mean $early_clock]]
}
set ::clock_tree_built 1
read_constraints
set_parasitics
balance_clock_root core_clk axil_clk s_axil_aclk sg13g2_buf_8 40
repair_clock_nets

# Legalize the tree buffers
detailed_placement
