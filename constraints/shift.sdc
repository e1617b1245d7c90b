# Scan shift constraints

source /opt/signoff/sdc.tcl

# Shift clock
# The tester drives one shift clock into both clock ports, edge-aligned. Each port keeps a clock of its own,
# so that the register interface is budgeted against the register clock's arrival, as in functional mode.
create_clock -name scan_clk -period 40.0 [get_ports clk]
create_clock -name scan_aclk -period 40.0 [get_ports s_axil_aclk]

# Clock margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable is asserted for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_n s_axil_aresetn}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Register interface
set scan_axil [at_mean_arrival scan_aclk]
set axil_inputs [get_ports {s_axil_aresetn s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$scan_axil -max 10.0 $axil_inputs
set_input_delay {*}$scan_axil -min 0.0 $axil_inputs
set_output_delay {*}$scan_axil -max 10.0 $axil_outputs
set_output_delay {*}$scan_axil -min 0.0 $axil_outputs

# Every other port
set scan [at_mean_arrival scan_clk]
set core_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast m_axis_tready rst_n scan_en scan_in*}]
set core_outputs [get_ports {s_axis_tready tcorr_* m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast scan_out*}]
set_input_delay {*}$scan -max 10.0 $core_inputs
set_input_delay {*}$scan -min 0.0 $core_inputs
set_output_delay {*}$scan -max 10.0 $core_outputs
set_output_delay {*}$scan -min 0.0 $core_outputs
