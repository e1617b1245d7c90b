# Power of one testbench run

source flow/portofino_demod/setup.tcl
set_thread_count 1
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Write the netlist of a placed database for simulation
if {[info exists ::env(POWER_NETLIST)] && [info exists ::env(POWER_ODB)] && ![info exists ::env(POWER_VCD)]} {
    read_db $::env(POWER_ODB)
    write_verilog -remove_cells $fill_cells $::env(POWER_NETLIST)
    puts "power: wrote $::env(POWER_NETLIST)"
    exit 0
}

set run $::env(POWER_RUN)
set failures 0
proc fail {message} {
    global failures run
    puts "power: FAIL $run: $message"
    incr failures
}

# Read the typical corner, at which the power limits are judged
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

# Read the netlist with extracted parasitics, or a placed database with estimated ones
if {[info exists ::env(POWER_ODB)]} {
    read_db $::env(POWER_ODB)
} else {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_verilog $::env(POWER_NETLIST)
    link_design $top
}
set ::clock_tree_built 1
source $sdc_func
# Read the parasitics
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        fail "no count in the parasitic annotation report"
        return 0
    }
    return $count
}
if {[info exists ::env(POWER_SPEF)]} {
    set drivers [unannotated_drivers]
    read_spef $::env(POWER_SPEF)
    set missing [unannotated_drivers]
    puts "power: $run parasitics from $::env(POWER_SPEF), $missing of $drivers drivers without them"
    # Nets of ports and tie cells may carry no wire, so a small remainder is allowed.
    if {$drivers == 0 || $missing > 0.01 * $drivers} {
        fail "$missing of $drivers drivers have no parasitics in $::env(POWER_SPEF)"
    }
} else {
    set_wire_rc -signal -layers {Metal2 Metal3}
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
    puts "power: $run parasitics estimated from placement"
}

# Annotate the run's activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set pins 0
foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
        incr pins $count
        if {$origin eq "vcd"} {
            set annotated $count
        }
    }
}
puts $annotation
if {$pins == 0} {
    fail "no pin count in the annotation report"
    set share 0.0
} else {
    set share [expr {100.0 * $annotated / $pins}]
}
puts [format "power: %s activity from the VCD on %d of %d pins (%.1f%%)" $run $annotated $pins $share]
if {$share < 95.0} {
    fail [format "only %.1f%% of the pins have activity from the VCD, under 95%%" $share]
}

# Sum the standard-cell groups, and keep the SRAMs apart
sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
set groups {}
foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)} $line -> group internal switching leakage total]} {
        dict set groups $group [list $internal $switching $leakage $total]
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
        fail "no $group row in the power report"
        dict set groups $group {0 0 0 0}
    }
}
set cells 0.0
foreach group {Sequential Combinational Clock} {
    set cells [expr {$cells + [lindex [dict get $groups $group] 3]}]
}
set macro [lindex [dict get $groups Macro] 3]
set total [lindex [dict get $groups Total] 3]
if {abs($cells + $macro + [lindex [dict get $groups Pad] 3] - $total) > 1e-3 * $total} {
    fail "the groups do not add up to the total"
}
puts $text
foreach group {Sequential Combinational Clock Macro} {
    lassign [dict get $groups $group] internal switching leakage total
    puts [format "power: %s %-13s %9.4f mW (internal %.4f, switching %.4f, leakage %.4f)" \
        $run $group [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
}
puts [format "POWER_RESULT run=%s cells_mw=%.6f macros_mw=%.6f annotated_pct=%.2f" $run [expr {$cells * 1e3}] [expr {$macro * 1e3}] $share]

if {$failures} {
    exit 1
}
