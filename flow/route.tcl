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

# Insert antenna diodes where the global routes need them
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
global_connect
check_placement

# Fill the rows before detailed routing, with plain fill only because decap cells break Metal1 spacing here.
filler_placement $fill_cells
global_connect

set_thread_count $route_threads
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1

# Repair the antennas that the detailed routes left, then route the diodes in
if {[check_antennas]} {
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
