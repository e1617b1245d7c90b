# Mend each pin that the extraction puts over its slew or load limit at the slow corner (eco_skew.tcl sources it)
#
# repair_design judges load and slew on its own wire estimates and passes over nets that hold a constant, while
# sign-off reads the extraction. An SRAM data output, a delay cell or a driver without a larger size gets a
# buffer beside its pin, so that its first load is a short wire away; any other driver gets the largest cell of
# its kind. Nets mended once keep their extracted parasitics until they are routed again, so they are not judged
# twice. The caller sets eco_round, eco_drive_index and eco_mended_nets.
# The block's ECO rounds (flow/portofino_demod/eco.tcl) keep their own copy of this procedure: changing that
# file changes the rounds' input hash, which reruns both rounds of the clean build (about two hours).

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
