# Clock network power by part

source flow/portofino_demod/setup.tcl
set_thread_count 1
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc stop {message} {
    puts "clock power: FAIL $message"
    exit 1
}

foreach name {POWER_ODB POWER_VCD POWER_SCOPE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach name {POWER_ODB POWER_VCD} {
    if {![file readable $::env($name)]} {
        stop "$::env($name) is missing"
    }
}

# Read the typical corner with the run's activity, as the power check does
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(POWER_ODB)
set ::clock_tree_built 1
source $sdc_func
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    set_wire_rc -signal -layers {Metal2 Metal3}
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
}
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# Walk each clock from its port and sort its cells into the part above the gates and each gated branch
source flow/clock_report.tcl
set parts [dict create]
foreach port {clk s_axil_aclk} {
    lassign [tree_walk $port] cells sinks
    dict for {name cell} $cells {
        lassign $cell master depth outputs gate
        if {[string match *gcp* $master]} {
            dict lappend parts "$port gates" $name
        } elseif {$gate eq ""} {
            dict lappend parts "$port above the gates, $master" $name
        } else {
            dict lappend parts "branch $gate" $name
        }
    }
    foreach sink $sinks {
        lassign $sink iterm master depth gate
        if {$gate ne ""} {
            dict lappend parts "flip-flops under branch $gate" [[$iterm getInst] getName]
        }
    }
}

# Report the groups first, which also computes every instance's power
report_power

# Sum the power of each part's cells and of its nets
proc instance_power {names} {
    set total 0.0
    foreach name $names {
        set inst [sta::find_instance $name]
        if {$inst eq "NULL"} {
            stop "no instance $name"
        }
        set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
    }
    return $total
}

set open 0
set closed 0
set open_power 0.0
set lines {}
set open_flops 0
dict for {part names} $parts {
    if {[string match "flip-flops under *" $part]} continue
    set power [instance_power $names]
    if {[string match "branch *" $part]} {
        if {$power > 1e-6} {
            incr open
            set open_power [expr {$open_power + $power}]
            set flops "flip-flops under $part"
            if {[dict exists $parts $flops]} {
                incr open_flops [llength [dict get $parts $flops]]
            }
            lappend lines [format "clock power: open %s, %d cells, %.4f mW" [lindex $part 1] [llength $names] [expr {$power * 1e3}]]
        } else {
            incr closed
        }
    } else {
        lappend lines [format "clock power: %s, %d cells, %.4f mW" $part [llength $names] [expr {$power * 1e3}]]
    }
}
foreach line [lsort $lines] {
    puts $line
}
puts [format "clock power: %d gated branches open (%.4f mW in their tree cells, %d flip-flops), %d closed" \
    $open [expr {$open_power * 1e3}] $open_flops $closed]
