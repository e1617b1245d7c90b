# Routing

source flow/common.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_parasitics

# Route globally on Metal2 to Metal5
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 6_1_global_route

# Repair slew, load, setup and hold on the global routes, then legalize and route the moved nets again
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_repair_design_congestion.rpt
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_repair_timing_congestion.rpt
global_connect
estimate_parasitics -global_routing
report_stage 6_1_global_repair

# Insert antenna diodes where the global routes need them
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
global_connect
check_placement

# Fill the rows before detailed routing, with plain fill only because decap cells break Metal1 spacing here.
filler_placement $fill_cells
global_connect

set_thread_count $route_threads
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1

# Repair the antennas that the detailed routes left, then route the diodes in.
# One round left two nets in run 008, so up to three rounds run while any remain.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    puts "antenna round $round"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/6_antenna.rpt
estimate_parasitics -global_routing
report_stage 6_route

save_stage 6_route
