# Global placement

source flow/common.tcl
read_db $build/3_pdn.odb
read_constraints
set_parasitics

# Place, then place the pins against the first pass
global_placement -skip_io -density $place_density

# Share tie cells among nearby loads
# The shared nets are typed TIEOFF for the second pass, which global placement skips, so that flip-flops that
# only share a constant are not pulled together. With signal nets, three placements each lost 0.16 to 0.25 ns of
# worst slack.
source flow/ties.tcl
share_tie_cells 8 100 TIEOFF

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance $pin_spacing_tracks -min_distance_in_tracks
if {$timing_driven_placement} {
    global_placement -density $place_density -timing_driven
} else {
    global_placement -density $place_density
}

# Share them again beside the placed loads
share_tie_cells 8 100
estimate_parasitics -placement
report_stage 4_1_global

# Stitch the chains by location
source flow/scan.tcl
global_connect

save_stage 4_1_global
