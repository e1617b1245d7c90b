# portofino_demod clock tree

# Build both clock trees by structure
source flow/$design/clock_core.tcl

# Feature slew_sizing, or arrival_balance (tried, left out; runs/023_tree_trials.rst): buffer sizes below the trunk on
# placement estimates
if {"slew_sizing" in $tree_features || "arrival_balance" in $tree_features} {
    source flow/clock_balance.tcl
    set ::clock_tree_built 1
    read_constraints
    set_parasitics
    set trunk_cells {clkport clktrunk_* clkcolumn_* clktap_* clkxtap_*}
    if {"arrival_balance" in $tree_features} {
        balance_clock_by_size clk core_clk 8 0.10 0.13 $trunk_cells {clktap_* clkxtap_*} {clkcolumn_* clktap_* clkxtap_*}
    } else {
        # A window wider than any arrival: slew alone. The cap of 0.12 ns on estimates at slow stays under the clock
        # ECO stage's 0.16 ns on extraction, where run 022's moved pins read 0.15 to 0.185 ns on estimates and
        # 0.161 to 0.174 ns extracted.
        balance_clock_by_size clk core_clk 6 100.0 0.12 $trunk_cells {clkcolumn_* clktap_* clkxtap_*} {}
    }
}

# The SoC delivers s_axil_aclk edge-aligned with clk, and the two clocks are timed together.
# The register port sits at the west edge next to its clock pin, so its tree is shorter than the core clock's:
# core-to-register paths lose setup by the difference, and register-to-core paths need hold delay cells.
# Its tree copies the core trunk's path, and a chain of clock buffers at its root then adds what the core
# clock's branches take beyond it, until its registers' mean arrival is at or just after the core clock's.
source flow/clock_report.tcl
proc register_clock_gaps {late_clock early_clock} {
    estimate_parasitics -placement
    set gaps {}
    foreach scene {slow fast} {
        lappend gaps [expr {[mean_clock_arrival $late_clock $scene] - [mean_clock_arrival $early_clock $scene]}]
    }
    return $gaps
}

proc balance_clock_root {late_clock early_clock port buffer_cell max_buffers} {
    global register_clock_lag
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    # Just inside the core, in front of the pin
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
    for {set count 0} {$count < $max_buffers} {incr count} {
        lassign [register_clock_gaps $late_clock $early_clock] slow_gap fast_gap
        puts [format "clock balance: %d buffers, %s leads %s by %.3f ns at slow and %.3f ns at fast" \
            $count $late_clock $early_clock $slow_gap $fast_gap]
        if {$slow_gap <= -$register_clock_lag && $fast_gap <= -$register_clock_lag} break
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
}
# Aim the register clock's mean at least 0.10 ns after the core clock's at both corners, by sign-off's measure of
# the mean. A balance that stopped at the first buffer putting it after the core clock by the flow's own late
# arrivals read -0.025 ns at the slow corner on commit 2e0a1b3's routed tree, outside the window of 0 to 0.45 ns.
set register_clock_lag 0.10
set ::clock_tree_built 1
read_constraints
set_parasitics
balance_clock_root core_clk axil_clk s_axil_aclk sg13g2_buf_8 40

# Legalize the tree buffers
detailed_placement
