# portofino_demod settings

set top portofino_demod
set threads 8
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set sdc_func constraints/func.sdc
set sdc_shift constraints/shift.sdc

# Floorplan
# Outline for 53% utilization after the tree and repair, derived in the plan's Floorplan section
set die_width 4128.0
set die_height 1179.36
set core_margin_x 9.6
set core_margin_y 11.34
set macro_halo 15.0
set macro_spacing 10.0
set target_utilization 53.0
set max_utilization 54.0
set aspect_ratio 3.5

# Pin edges
set pin_edges {
    bottom {s_axis_* tcorr_* clk rst_n}
    top {m_axis_*}
    left {s_axil_*}
    right {scan_*}
}
set pin_spacing_tracks 3

# Power grid
set rail_width 0.44
set topmetal1_width 3.0
set topmetal1_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 15.0
set sram_strap_offset 4.0

# Placement
set place_density 0.60
set timing_driven_placement 1

# Scan
set scan_chains 8
set lockup_cell sg13g2_dllrq_1

# Clock tree
# Run 015's stock tree read 0.540 ns of clock-pin slew at the slow corner on placement estimates and 244.71 ps at
# the typical corner in sign-off, whose limit is 150 ps. Scaled by that ratio, the limit reads 0.331 ns on
# estimates, and the tree stage fails above 0.30 ns to keep a tenth in hand.
set tree_clock_slew_limit 0.30

# Repair
# Sign-off reads slew and load at maximum RC, 12% over the extraction rules' nominal values: keep 20% in hand.
set slew_margin 20
set cap_margin 20
set setup_margin 0.1
set hold_margin 0.05

# ECO repair on routed wires
# The round times each corner with sign-off's capacitance scaling and Liberty views, which read run 009's routed
# block as sign-off did (setup -0.175 ns, hold -0.142 ns at the fast corner). Run 009's round, at nominal
# capacitance with the kit's later cell views, needed a hold margin of 0.08 ns to meet hold at sign-off.
# A second round repairs what the first one's routing left, on its extraction: in run 010 one hold endpoint
# at -0.016 ns (+0.042 ns before routing) and one SRAM data input over its slew limit behind a wire buffer
# of the first round. Its hold margin is small, so that only such endpoints are edited.
set eco_setup_margin 0.2
set eco_hold_margins {1 0.05 2 0.02}

# Routing
# Detailed routing takes most of a run, so it gets eight threads, pinned like the rest for repeatable results.
set route_threads 8
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
