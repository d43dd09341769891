# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Sign-off's clock-pin slew bar at the typical corner, carried to the slow corner by the leaf
# buffers' ratio less a margin, so that the tree is built to meet the bar at the slow corner
set_max_transition -clock_path 85 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST PINS
# scan_en high puts every scan flop on its scan input and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode high bypasses both reset synchronizers, so the tester holds the resets directly
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLOCK ARRIVALS
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival apb_clk]

# CLK PORTS
set clk_inputs [get_ports {lane_data[*] lane_busy[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set clk_outputs [get_ports {sel_phase[*] m_axis_tvalid m_axis_tdata[*] scan_out[0] scan_out[1] scan_out[2]
    scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
    scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$clk_arrival -max 4000 $clk_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_inputs
set_output_delay {*}$clk_arrival -max 4000 $clk_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_outputs

# APB_CLK PORTS
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]
    scan_in[14] scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[14] scan_out[15]}]
set_input_delay {*}$apb_arrival -max 4000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 4000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# RESETS
# Through the test-mode bypass, rst_n reaches the clk reset registers and
# m_axis_tvalid directly. The tester holds it still while shifting, so it gets
# one shift period and no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# apb_rst_n reaches the apb_clk reset registers and apb_pready the same way.
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# CLOCK CROSSINGS
# clk and apb_clk stay asynchronous while shifting, and no chain crosses between them.
# The handshake crossings still switch, so each direction is bounded by one shift period
# and has no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
