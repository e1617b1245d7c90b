# Parasitics of a routed stage

# Extract in a session of its own, because extraction drops the router's patches from the loaded database.
source flow/common.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"

# Time the stage on its extracted wires
set ::clock_tree_built 1
read_constraints
read_spef $::env(EXTRACT_SPEF)
report_stage [file rootname [file tail $::env(EXTRACT_SPEF)]]_extracted
