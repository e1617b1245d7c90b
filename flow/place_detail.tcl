# Detailed placement

source flow/common.tcl
read_db $build/4_1_global.odb
read_constraints
set_parasitics

# Buffer the ports and repair slew, load and fanout
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Share tie cells again on the final global placement
source flow/ties.tcl
share_tie_cells 8 100
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 4_place

save_stage 4_place
