# ECO round

source flow/common.tcl
read_db $build/6_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed block on its own extracted wires, which the extraction step wrote.
# Estimates from the global routes stopped run 009's repair in rebuffering (RSZ-0074), and rebuffering on
# the extracted SPEF crashed in run 007 (RSZ-0075, then a segfault), so the block's setup repair here sizes
# and swaps cells without buffering. The correlated layer values serve the nets that the edits create.
set_parasitics
read_spef $build/6_route.spef
report_stage 6_1_eco_start

# Open the routing for edits
remove_fillers
global_route -start_incremental

# Block edits, which list the nets they touched in eco_nets
set eco_nets {}
source flow/$design/eco.tcl
foreach net [lsort -unique $eco_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength [lsort -unique $eco_nets]] nets to route again"

# Route the touched nets
# A few cells that the repair added can crowd their tiles. Let the detailed router settle what is left there.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_1_eco_congestion.rpt
set_thread_count $route_threads
detailed_route -output_drc $reports/6_1_eco_drc.rpt

# Report the antennas that the new routes broke.
# A repair round here left the router's guides congested in run 008 (DRT-0352), so what remains is listed.
check_antennas -report_file $reports/6_1_eco_antenna.rpt
filler_placement $fill_cells
global_connect
save_stage 6_1_eco

# Time the result on its own extracted wires, after the database is written
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
report_stage 6_1_eco
