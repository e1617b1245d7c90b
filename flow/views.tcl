# Timing view of one corner

# Load one corner alone, because with several loaded the fast view takes the slow clock-to-output.
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/$design/setup.tcl
set_thread_count $threads

# Read the corner's cells and SRAMs
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
# The cells' views from the flow platform's copy of the kit's Liberty, as in the flow (see flow/common.tcl)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_db $build/7_finish.odb
set ::clock_tree_built 1
source $sdc_func

# Extract the routed wires
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build/7_finish_$corner.spef
read_spef $build/7_finish_$corner.spef

# Write the block's timing model
write_timing_model -library_name ${design}_$corner $build/7_finish_$corner.lib
puts "views: wrote the $corner timing model"
