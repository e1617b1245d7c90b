# Hold repair at the endpoint (the ECO rounds and eco_skew.tcl source it)
#
# repair_timing -hold puts its delay cell at a driver and moves every load there that misses hold, judging setup
# by the best of those loads. In run 014's first round a sg13g2_dlygate4sd3_1 so went onto
# u_fft_engine.eo_pos[2], whose other load starts a path into u_pilot_unit.phase_a that had 1.0 ns of setup
# slack, and that path ended at -0.34 ns (1.47 ns through the delay cell at the slow corner).
# The ECO stages therefore repair hold with a setup margin, and mend the endpoints that this leaves with delay
# cells in front of the endpoint's own pin, each kept only if the pin's setup slack stays above the margin.
# On run 014's routing those endpoints are SRAM address pins behind u_fft_engine.eo_pos, whose clock arrives
# 0.3 ns after the register's at the fast corner.

set hold_delay_cell sg13g2_dlygate4sd1_1
set hold_delay_chain 3

# Time the nets on the extraction of the stage's input again, and estimate from placement the ones that repairs
# change after this. Without an estimate the repairs took changed nets as bare pins (EST-0027), and a hold delay
# cell that run 014's first round judged to fit cost 1.47 ns on its routed wire. Each repair starts from this view:
# a net that an earlier repair changed reads its extraction again, and a repair stops (EST-0104) while edits made
# outside it wait in the estimate, which estimate_parasitics clears.
proc eco_parasitics {from} {
    global build
    estimate_parasitics -placement
    read_spef -corner slow $build/${from}_slow.spef
    read_spef -corner fast $build/${from}_fast.spef
}

proc eco_iterm {pin} {
    set block [ord::get_db_block]
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $cell_name]]
    }
    if {$inst eq "NULL"} {
        error "eco_hold: no instance $cell_name in the database"
    }
    return [$inst findITerm [get_property $pin lib_pin_name]]
}

# Take a delay cell out again and give its load back to the cell's input net
proc remove_delay_cell {inst load} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    $load disconnect
    $load connect $input_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

proc eco_slacks {label} {
    set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]
    puts "$label: estimated setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
}

proc repair_hold_endpoints {hold_margin setup_margin tag} {
    global hold_delay_cell hold_delay_chain
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inserted 0
    set mended 0
    set left 0
    # Note the endpoints first: edits free the path ends that find_timing_paths returns
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 500 -endpoint_path_count 1 -sort_by_slack -scene fast] {
        lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
    }
    puts "eco_hold: [llength $ends] endpoints under a hold slack of $hold_margin ns"
    foreach end $ends {
        lassign $end pin hold
        set name [get_full_name $pin]
        if {[get_cells -quiet -of_objects $pin] eq ""} {
            puts "eco_hold: $name is a port, left at [format %.3f $hold] ns"
            incr left
            continue
        }
        set iterm [eco_iterm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK" || [[$iterm getInst] isDoNotTouch]} {
            puts "eco_hold: $name is on a kept or clock net, left at [format %.3f $hold] ns"
            incr left
            continue
        }

        # Chain delay cells in front of the pin while hold misses and setup can take another
        set cells 0
        while {$cells < $hold_delay_chain && [get_property $pin slack_min] < $hold_margin} {
            set net [$iterm getNet]
            lassign [$iterm getAvgXY] found x y
            set buffer_name eco_hold_${tag}_$inserted
            insert_buffer -buffer_cell $hold_delay_cell -net [$net getName] -load_pins [list [$iterm getName /]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $buffer_name -net_name eco_hold_net_${tag}_$inserted
            # With one load pin insert_buffer takes neither name, so the new cell is found as the pin's driver
            set inst ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} { set inst [$other getInst] }
            }
            if {$inst eq "" || [[$inst getMaster] getName] ne $hold_delay_cell} {
                error "eco_hold: no $hold_delay_cell drives $name after insert_buffer"
            }
            incr inserted
            if {[get_property $pin slack_max] < $setup_margin} {
                remove_delay_cell $inst $iterm
                puts "eco_hold: $name keeps [expr {$cells}] delay cells, another would take setup under $setup_margin ns"
                break
            }
            incr cells
        }
        set hold_after [get_property $pin slack_min]
        puts "eco_hold: $name hold [format %.3f $hold] -> [format %.3f $hold_after] ns with $cells delay cells, setup [format %.3f [get_property $pin slack_max]] ns"
        if {$hold_after >= 0} { incr mended } else { incr left }
    }
    puts "eco_hold: $mended endpoints met, $left left under 0 ns"
    return $left
}
