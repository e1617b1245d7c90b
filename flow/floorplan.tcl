# Floorplan

source flow/common.tcl

# Read the netlist
read_physical_views
read_verilog $build/1_synth.v
link_design $top

# Set the outline and rows
set core_box [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site CoreSite

# Lay the routing tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place macros, keep-outs and pins
source flow/$design/floorplan.tcl

# Swap in scan flip-flops
# Done ahead of the power grid, because scan_replace fails on IHP once the grid exists.
scan_replace

# Fold gates of constants into tie cells. Synthesis maps each module instance on its own, so a constant that a
# parent ties to a child's input reaches mapped gates: in run 009 two inverters behind a tie-low cell drove 82 and
# 79 inputs, and run 013's placed block had 14 more gates with all inputs tied, up to 32 loads each. Each such
# gate becomes a tie cell of its output value.
fold_constant_gates

# Give every load its own tie cell for the first placement pass, which then shares them out
# Left as synthesis ties them, one net of 11,147 flip-flop resets enters that pass, and the placed worst slack fell
# by 0.6 ns in a trial.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

report_design_area
save_stage 2_floorplan
