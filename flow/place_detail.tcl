# Detailed placement

source flow/common.tcl
read_db $build/4_1_global.odb
read_constraints
set_parasitics

# Buffer the ports and repair slew, load and fanout
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 4_place

save_stage 4_place
