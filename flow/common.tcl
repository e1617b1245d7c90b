# Flow setup

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/$design/setup.tcl
file mkdir $reports

set_thread_count $threads

# Read timing views at both corners. The cells' come from the flow platform's copy of the kit's Liberty, which
# sign-off times with: the kit's own cell views are a later revision (0.1.4 against 0.1.3), and on run 009's
# routed block with sign-off's parasitics they read setup 0.17 ns and hold up to 0.07 ns worse than sign-off,
# where the platform's copy matched sign-off's figures to the picosecond. The SRAMs' come from the kit: the
# platform's copy gives each data output a maximum load of 6.4e-14 pF, which stops repair (RSZ-0169).
set cell_views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
define_corners slow fast
read_liberty -corner slow $cell_views/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_views/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

proc read_physical_views {} {
    global kit macros
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

# Read the functional constraints with scan enable left free, so that the shift paths get their hold repair.
# Its setup belongs to the 40 ns shift clock, so only hold is timed from it at the functional period.
proc read_constraints {} {
    global sdc_func
    source $sdc_func
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# Estimate wires with layer values that match the kit's extraction rules in every stage.
# The technology LEF's values read run 007's routed worst path 1.3 ns better than extraction,
# so placement and tree repair left paths and placement buffers that failed once extracted.
proc set_parasitics {} {
    global design
    source flow/$design/wire_rc.tcl
}

# Write a stage's database under its final name only once it is complete.
proc save_stage {name} {
    global build
    write_db $build/$name.odb.partial
    file rename -force $build/$name.odb.partial $build/$name.odb
}

proc report_stage {label} {
    global reports
    set slow [sta::find_scene slow]
    set wns [format %.3f [expr {min(0.0, [sta::worst_slack_scene $slow max]) * 1e9}]]
    set tns [format %.3f [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]]
    puts "$label: WNS $wns ns, TNS $tns ns (slow corner, func)"
    report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/$label.setup.txt
    report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/$label.hold.txt
    report_design_area > $reports/$label.area.txt
    set summary [open $reports/$label.summary.txt w]
    puts $summary "$label wns_ns=$wns tns_ns=$tns"
    close $summary
}

# repair_timing can string dozens of rebuffer cells in series on one net and then fail on the path that they slow:
# run 009's tree stage left 39 sg13g2_buf_1 within 26 um (4 ns) on an FFT multiplier path.
# Remove every series chain of at least min_length such cells; the next repair then starts from the plain net.
proc rebuffer_successor {inst} {
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} { return "" }
    set net [$out getNet]
    if {[llength [$net getBTerms]]} { return "" }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1} { return "" }
    set next [lindex $loads 0]
    if {![string match rebuffer* [$next getName]]} { return "" }
    return $next
}

proc remove_rebuffer_chains {min_length} {
    set block [ord::get_db_block]
    set names {}
    set chains 0
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        # Start only at the head of a chain
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set head 1
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]] && [rebuffer_successor [$iterm getInst]] eq $inst} {
                set head 0
            }
        }
        if {!$head} continue
        set chain [list $inst]
        set next [rebuffer_successor $inst]
        while {$next ne "" && [llength $chain] < 10000} {
            lappend chain $next
            set next [rebuffer_successor $next]
        }
        if {[llength $chain] >= $min_length} {
            incr chains
            foreach member $chain { lappend names [$member getName] }
        }
    }
    puts "rebuffer chains: $chains of at least $min_length cells, [llength $names] cells removed"
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    return [llength $names]
}

# Setup repair, then the same again once any rebuffer chain is removed
proc repair_setup {margin args} {
    repair_timing -setup -setup_margin $margin -repair_tns 100 {*}$args
    if {[remove_rebuffer_chains 4]} {
        repair_timing -setup -setup_margin $margin -repair_tns 100 {*}$args
        remove_rebuffer_chains 4
    }
}

# Replace each gate whose inputs all come from tie cells by a tie cell of its output value
proc fold_constant_gates {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tie_value {sg13g2_tielo 0 sg13g2_tiehi 1}
    set tie_cell {0 {sg13g2_tielo L_LO} 1 {sg13g2_tiehi L_HI}}
    set folded 0
    set changed 1
    while {$changed} {
        set changed 0

        # Collect the constant nets and their values
        set value {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![dict exists $tie_value $master]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    dict set value [[$iterm getNet] getName] [dict get $tie_value $master]
                }
            }
        }

        # Find the gates whose every input is on a constant net
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|tie)} [$master getName]]} continue
            set inputs {}
            set outputs {}
            set all_constant 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal]} {
                    if {$net eq "NULL" || ![dict exists $value [$net getName]]} {
                        set all_constant 0
                        break
                    }
                    dict set inputs [[$iterm getMTerm] getName] [dict get $value [$net getName]]
                } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                    lappend outputs $iterm
                }
            }
            if {!$all_constant || [llength $inputs] == 0 || [llength $outputs] != 1} continue
            set out [lindex $outputs 0]
            set out_net [$out getNet]

            # A buffer on a constant output port stays, so that no tie cell drives a port
            if {[$out_net isSpecial] || [llength [$out_net getBTerms]] > 0} continue

            # Evaluate the output's Liberty function
            set cell [sta::find_liberty_cell [$master getName]]
            set function [[$cell find_liberty_port [[$out getMTerm] getName]] function]
            set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $inputs &]}]
            set expression [string map {+ | * &} [subst $expression]]
            set result [expr "($expression) ? 1 : 0"]

            # Put a tie cell of that value in the gate's place
            lassign [dict get $tie_cell $result] new_master new_pin
            set name [$inst getName]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
                    $iterm disconnect
                }
            }
            odb::dbInst_destroy $inst
            set new [odb::dbInst_create $block [$db findMaster $new_master] ${name}_tie]
            [$new findITerm $new_pin] connect $out_net
            incr folded
            set changed 1
        }
    }

    # Remove the tie cells left without a load
    foreach inst [$block getInsts] {
        if {![dict exists $tie_value [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                $iterm disconnect
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                break
            }
        }
    }
    puts "constant gates folded into tie cells: $folded"
    return $folded
}

# SRAM data outputs: the SRAMs' Liberty allows 64 fF on each. Timing repair sizes cells after repair_design has met
# that limit, and in run 010 it sized the only load of one data output from sg13g2_buf_4 to sg13g2_buf_8 (75 fF).
# Around timing repair, the nets on the data outputs and the cells they drive are held as they are.
proc sram_output_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    return $nets
}

proc hold_sram_output_loads {hold} {
    set nets 0
    set cells 0
    foreach net [sram_output_nets] {
        $net setDoNotTouch $hold
        incr nets
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
                [$iterm getInst] setDoNotTouch $hold
                incr cells
            }
        }
    }
    puts "sram outputs: [expr {$hold ? "held" : "released"}], $nets nets and $cells loads"
}

# Timing repair with the SRAM outputs' loads held through setup repair. Hold repair runs with them free, because
# it stops (RSZ-3009) when it must buffer the output of a held register.
proc repair_timing_stage {setup_margin hold_margin args} {
    if {$setup_margin ne ""} {
        hold_sram_output_loads 1
        repair_setup $setup_margin {*}$args
        hold_sram_output_loads 0
    }
    repair_timing -hold -hold_margin $hold_margin
}

# Count the pins over their Liberty slew and load limits at the slow corner, and the SRAM data outputs' worst load.
# A stage ends with this count in its log; the ECO's last round fails on any.
proc check_electrical {label} {
    set report [file join $::env(TMPDIR) electrical_[pid].txt]
    report_check_types -max_slew -max_capacitance -violators > $report
    set f [open $report]
    set violators 0
    while {[gets $f line] >= 0} {
        if {[regexp {\(VIOLATED\)} $line]} { incr violators }
    }
    close $f
    file delete $report
    set worst_ff 0.0
    set worst_pin ""
    set slow [sta::find_scene slow]
    foreach net [sram_output_nets] {
        set sta_net [get_nets -quiet [$net getName]]
        if {$sta_net eq ""} continue
        set load [expr {([$sta_net wire_capacitance $slow max] + [$sta_net pin_capacitance $slow max]) * 1e15}]
        if {$load > $worst_ff} {
            set worst_ff $load
            set worst_pin [$net getName]
        }
    }
    puts "$label: $violators pins over their slew or load limit (slow corner); SRAM outputs' largest load [format %.2f $worst_ff] fF on $worst_pin"
    return $violators
}
