# ECO stage after the two ECO rounds (6_2_eco to 6_3_skew): pins over their limits, and useful skew for SRAM
# read captures
#
# The clean build's second round left setup at -0.015 ns on one SRAM read path. The SRAM's clock-to-output is
# 6.9 ns of the 8.333 ns period at the slow corner, the register that captures the word sits 500 um from the
# SRAM's data pin behind two buffers, and the SRAM output's load limit keeps the first buffer small, so sizing
# alone does not reach it. The capturing register launches into paths with more than 5 ns to spare and its data
# input has more than 2 ns of hold, because the SRAM's clock-to-output is long at every corner.
# Such a register gets a clock buffer of its own in front of its clock pin, which delays its capture edge by
# about one buffer. Hold repair, load repair and the routing of the touched nets follow.
# A stage that starts with every check met edits nothing and keeps 6_2_eco as it is.

source flow/common.tcl
source flow/eco_hold.tcl
source flow/eco_route.tcl
set eco_from [expr {[info exists ::env(ECO_SKEW_FROM)] ? $::env(ECO_SKEW_FROM) : "6_2_eco"}]
set eco_to 6_3_skew
set dry_run [expr {[info exists ::env(ECO_SKEW_DRY)] && $::env(ECO_SKEW_DRY)}]
# A capture may move only where its register launches with this much setup slack and takes its data with this
# much hold slack (ns), both well above one buffer's delay at any corner. get_property gives slack in ns.
set skew_launch_slack 1.0
set skew_hold_slack 0.5
set skew_buffer sg13g2_buf_1
set skew_hold_margin 0.02
set skew_setup_margin 0.05

read_db $build/$eco_from.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_parasitics
read_spef -corner slow $build/${eco_from}_slow.spef
read_spef -corner fast $build/${eco_from}_fast.spef
report_stage ${eco_to}_start
set setup_slack [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
set hold_slack [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]
set electrical [check_electrical ${eco_to}_start]
set antennas [check_antennas]
puts "eco_skew: start setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns, $electrical pins over limits, $antennas antenna nets"
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0 && $antennas == 0} {
    puts "eco_skew: nothing to repair; $eco_from is kept as $eco_to"
    if {!$dry_run} { save_stage $eco_to }
    exit
}

# The clean build's second round left one buffer driving 0.42 pF (limit 0.30 pF) on its extracted wires, after
# its own estimate had read no pin over a limit: the pins over a limit on the extraction are mended here first.
source flow/eco_electrical.tcl
set eco_round skew
set eco_drive_index 0
set eco_mended_nets [dict create]

# The setup misses whose path starts at an SRAM's clock and ends at a register's data pin
set block [ord::get_db_block]
set candidates {}
set others 0
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack -scene slow] {
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_cell [get_cells -of_objects $start]
    set end_cell [get_cells -of_objects $end]
    set start_master [get_property $start_cell ref_name]
    set end_master [get_property $end_cell ref_name]
    puts "eco_skew: setup [format %.3f $slack] ns from [get_full_name $start] ($start_master) to [get_full_name $end] ($end_master)"
    if {![string match RM_IHPSG13_* $start_master] || ![string match sg13g2_*df* $end_master] || [get_property $end lib_pin_name] ne "D"} {
        incr others
        continue
    }
    lappend candidates [list $end_cell $slack]
}
puts "eco_skew: [llength $candidates] SRAM read captures and $others other endpoints miss setup"

# Open the routing for edits, and note every cell and its master
if {!$dry_run} {
    remove_fillers
    global_route -start_incremental
    eco_parasitics $eco_from
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

if {!$dry_run} { fix_electrical_violators }

set skewed 0
foreach candidate $candidates {
    lassign $candidate cell slack
    set name [get_full_name $cell]
    set data_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    set launch [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max]
    set hold [get_property $data_pin slack_min]
    if {$launch < $skew_launch_slack || $hold < $skew_hold_slack} {
        puts "eco_skew: $name keeps its clock: launch slack [format %.3f $launch] ns, hold slack [format %.3f $hold] ns"
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco_skew: no instance $name in the database" }
    set clock_iterm [$inst findITerm CLK]
    set clock_net [$clock_iterm getNet]
    lassign [$clock_iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    puts "eco_skew: $name gets $skew_buffer on its clock pin (setup [format %.3f $slack] ns, launch slack [format %.3f $launch] ns, hold slack [format %.3f $hold] ns)"
    if {$dry_run} continue
    insert_buffer -buffer_cell $skew_buffer -net [$clock_net getName] -load_pins [list [$clock_iterm getName /]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_skew_$skewed -net_name eco_skew_net_$skewed
    incr skewed
}
if {$dry_run} exit
puts "eco_skew: $skewed clock pins skewed"
report_stage ${eco_to}_skewed

# Setup misses that remain, by sizing alone with the SRAM outputs' loads held as in the ECO rounds, then hold with
# a setup margin and at the endpoints as in the rounds, then slew and load, on what changed
eco_parasitics $eco_from
if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
    hold_sram_output_loads 1
    repair_setup 0 -skip_buffering
    hold_sram_output_loads 0
}
eco_parasitics $eco_from
repair_timing -hold -hold_margin $skew_hold_margin -setup_margin $skew_setup_margin
eco_parasitics $eco_from
repair_hold_endpoints $skew_hold_margin $skew_setup_margin skew
# Estimate the wires from placement for this repair, then take the extraction back for the checks. The global
# routes read back from the routed database can miss pins of nets that the rounds touched, and repair_design
# then stops (RSZ-0074 on net28668 in run 013).
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_spef -corner slow $build/${eco_from}_slow.spef
read_spef -corner fast $build/${eco_from}_fast.spef
fix_electrical_violators
check_electrical ${eco_to}_repaired
if {[info exists ::env(ECO_SKEW_NO_ROUTE)] && $::env(ECO_SKEW_NO_ROUTE)} exit

# Legalize and route what changed
eco_place_and_route $before {} $eco_to eco_skew
# The extraction step times the result on its own extracted wires, in a session of its own.
