# Finish

source flow/common.tcl
read_db $build/6_4_clock.odb
set ::clock_tree_built 1
source $sdc_func

# Write the hand-off views
write_def $build/7_finish.def
write_verilog -remove_cells $fill_cells $build/7_finish.v
write_sdc $build/7_finish.sdc
write_abstract_lef $build/7_finish.lef
report_design_area
save_stage 7_finish
