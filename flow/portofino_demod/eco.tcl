# portofino_demod timing ECO

# Note every cell and its master before repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Keep the reset tree as routed. Run 009's round put a hold buffer on the first net from rst_n for a removal
# check, and that net's new route took recovery at the slow corner to -0.45 ns on 40 endpoints, where the
# routed tree had met both checks at every corner.
# A later round keeps the first two levels only, so that hold repair can mend a removal check at a leaf: the
# clean build's first round left removal at -0.017 ns on a carrier-store register behind the kept tree.
proc reset_tree_nets {port max_depth} {
    set block [ord::get_db_block]
    set nets {}
    set todo [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $todo]} {
        lassign [lindex $todo 0] net depth
        set todo [lrange $todo 1 end]
        if {$depth > $max_depth} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [list [$out getNet] [expr {$depth + 1}]] }
            }
        }
    }
    return $nets
}
set reset_nets [reset_tree_nets rst_n [expr {$eco_round == 1 ? 1000 : 1}]]
set reset_buffers 0
foreach net $reset_nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
            incr reset_buffers
        }
    }
}
puts "eco: reset tree kept, [llength $reset_nets] nets and $reset_buffers buffers"

# Slew and load first: run 007's sign-off found placement buffers over both limits on routed wires.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# repair_design judges load and slew on its own wire estimates and passes over nets that hold a constant, while
# sign-off reads the extraction. In run 009 two sg13g2_inv_1 behind tie cells drove 82 and 79 gate inputs (163 of
# sign-off's 165 slew misses); on the clean build's routing a sg13g2_nor2_1 with tied inputs drove 32 inputs at
# 2.55 ns against 2.507 ns, and one SRAM data output carried 67.6 fF against 64 fF where the estimate read 51 fF.
# Mend each pin that the extraction still puts over its limit at the slow corner: give an SRAM data output a
# buffer beside the pin, so that its first load is a short wire away, and give any other net's driver the
# largest cell of its kind.
# Nets mended once keep their extracted parasitics until they are routed again, so they are not judged twice.
set eco_drive_index 0
set eco_mended_nets [dict create]
proc fix_electrical_violators {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set report [file join $::env(TMPDIR) eco_electrical_[pid].txt]
    report_check_types -max_slew -max_capacitance -violators > $report
    set f [open $report]
    set nets {}
    while {[gets $f line] >= 0} {
        if {![regexp {^(\S+)/([^/\s]+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
        # The database keeps the brackets of generated names escaped
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco: no instance $inst_name in the database"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict set nets [[$iterm getNet] getName] 1
    }
    close $f
    file delete $report
    set fixed 0
    foreach net_name [dict keys $nets] {
        if {[dict exists $::eco_mended_nets $net_name]} continue
        dict set ::eco_mended_nets $net_name 1
        set net [$block findNet $net_name]
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {$driver eq ""} {
            puts "eco: $net_name has no cell driver and is left to the repair"
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set largest ""
        if {[regexp {^(sg13g2_.+)_([0-9]+)$} $master -> family size]} {
            set largest $size
            foreach library [$db getLibs] {
                foreach other [$library getMasters] {
                    set name [$other getName]
                    if {[string first ${family}_ $name] != 0} continue
                    set other_size [string range $name [string length ${family}_] end]
                    if {[string is digit -strict $other_size] && $other_size > $largest} {
                        set largest $other_size
                    }
                }
            }
        }
        if {$largest ne "" && $largest > $size} {
            $inst swapMaster [$db findMaster ${family}_$largest]
            puts "eco: [$inst getName] $master -> ${family}_$largest for $net_name"
            incr fixed
            continue
        }

        # An SRAM, a delay cell or any driver without a larger size gets a buffer beside its pin
        set buffer [expr {[string match RM_IHPSG13_* $master] ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
        lassign [$driver getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        set pins [lmap load $loads {$load getName /}]
        insert_buffer -buffer_cell $buffer -net $net_name -load_pins $pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_drive_${::eco_round}_$::eco_drive_index -net_name eco_drive_net_${::eco_round}_$::eco_drive_index
        puts "eco: $net_name, driven by $master [$inst getName], gets $buffer beside the driver"
        incr ::eco_drive_index
        incr fixed
    }
    return $fixed
}
fix_electrical_violators
eco_parasitics $eco_from
eco_slacks eco_electrical

# Setup and hold, with the SRAM data outputs' nets and loads held as repair_design left them. A round that starts
# with setup met repairs hold only: run 010's second round, at +0.182 ns, sized up the only load of an SRAM output
# for a margin of 0.2 ns and took that output over its load limit.
# A later round may size the buffers that an earlier one put beside SRAM outputs: they drive the long wire, and
# their own input adds only a few fF to the short net on the SRAM pin.
# Hold repair keeps the setup margin (flow/eco_hold.tcl), and the endpoints that it leaves get delay cells of their own.
# Pin swaps are left out, because repair_timing stops (ODB-0372) when it swaps a pin on a held net: in run 019 it
# tried to swap the reset tree's input of a nand3 on a path into u_pilot_unit.weight_re_b.
if {$eco_round == 1} {
    hold_sram_output_loads 1
    repair_setup $eco_setup_margin -skip_buffering -skip_pin_swap
    hold_sram_output_loads 0
} elseif {$eco_setup_slack < 0} {
    hold_sram_output_loads 1
    foreach inst [$block getInsts] {
        if {[string match eco_drive_* [$inst getName]]} { $inst setDoNotTouch 0 }
    }
    repair_setup $eco_setup_margin -skip_buffering -skip_pin_swap
    hold_sram_output_loads 0
} else {
    puts "eco: setup met at the start of round $eco_round, hold repair only"
}
eco_parasitics $eco_from
eco_slacks eco_setup
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
eco_parasitics $eco_from
eco_slacks eco_hold
repair_hold_endpoints $eco_hold_margin $eco_setup_margin $eco_round

# Slew and load again on what timing repair changed, then the count that the round ends with
eco_parasitics $eco_from
eco_slacks eco_timing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
fix_electrical_violators
check_electrical ${eco_to}_repaired
eco_slacks eco_design

# Lock the unchanged cells, so that only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend eco_nets [$iterm getNet]
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [expr {[llength [$block getInsts]] - [llength $locked]}] cells new, resized or fixed"

# The reset tree's marks served the repair only
foreach net $reset_nets {
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 0 }
    }
}
