# CLOCKS
create_clock -name clk -period 5.464 [get_ports clk]
create_clock -name apb_clk -period 20 [get_ports apb_clk]
set_clock_uncertainty -setup 0.165 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# Sign-off's clock-pin slew bar at the typical corner, carried to the slow corner by the leaf
# buffers' ratio less a margin, so that the tree is built to meet the bar at the slow corner
set_max_transition -clock_path 0.20 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST PINS
# test_mode low keeps both reset synchronizers in the reset paths. It is static in
# every mode, so the flow holds it too and times no path through the bypass.
set_case_analysis 0 [get_ports test_mode]
# Only sign-off holds scan_en. The flow leaves it free, so that the shift paths are
# timed and repaired together with the function paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # scan_en low puts every scan flop on its D input and lets each clock gate follow its enable
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en only changes in shift, where the clocks are slow, so the flow bounds its
    # paths by the shift budget (60% of the shift period) rather than the function clock.
    set_max_delay 24 -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CLOCK ARRIVALS
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival apb_clk]

# LANE INPUTS
set lane_inputs [get_ports {lane_data[*] lane_busy[*]}]
set_input_delay {*}$clk_arrival -max 2.2 $lane_inputs
set_input_delay {*}$clk_arrival -min 0 $lane_inputs

# SELECT BUS
set_output_delay {*}$clk_arrival -max 2.45 [get_ports {sel_phase[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {sel_phase[*]}]

# SAMPLE STREAM
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*]}]
set_output_delay {*}$clk_arrival -max 2.7 $stream_outputs
set_output_delay {*}$clk_arrival -min 0 $stream_outputs

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_arrival -max 10.0 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 10.0 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# SCAN
# Chains 0 to 13 run on clk and 14 and 15 on apb_clk. Each scan port counts from its
# chain's clock and gets 40% of that clock's period.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$clk_arrival -max 2.186 $clk_scan_in
set_input_delay {*}$clk_arrival -min 0 $clk_scan_in
set_output_delay {*}$clk_arrival -max 2.186 $clk_scan_out
set_output_delay {*}$clk_arrival -min 0 $clk_scan_out

set apb_scan_in [get_ports {scan_in[14] scan_in[15]}]
set apb_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$apb_arrival -max 8.0 $apb_scan_in
set_input_delay {*}$apb_arrival -min 0 $apb_scan_in
set_output_delay {*}$apb_arrival -max 8.0 $apb_scan_out
set_output_delay {*}$apb_arrival -min 0 $apb_scan_out

# scan_en and test_mode reach flops of both clocks but count from clk alone, so their
# paths into apb_clk flops are bounded as crossings.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_arrival -max 2.186 $test_inputs
set_input_delay {*}$clk_arrival -min 0 $test_inputs

# RESETS
# rst_n is asserted asynchronously and released through its synchronizer, and it
# also clears m_axis_tvalid straight away, so its paths get one clk period and no hold check.
set_max_delay -ignore_clock_latency 5.464 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# apb_rst_n works the same way on apb_pready, with one apb_clk period. On the clk side it
# clears a reset synchronizer, whose output blocks configuration loads and holds the acknowledge
# at once and feeds the two-stage synchronizer that holds the stream and the updates. One clk
# period bounds those paths, well inside the two apb_clk periods before the APB registers start
# to reset, and the synchronizer takes any timing of its input.
set_max_delay -ignore_clock_latency 20 -from [get_ports apb_rst_n]
set_max_delay -ignore_clock_latency 5.464 -from [get_ports apb_rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports apb_rst_n]

# CLOCK CROSSINGS
# clk and apb_clk are asynchronous. Every crossing lands on a two-stage synchronizer or
# carries data that a handshake holds stable, so each direction is bounded by one period
# of the receiving clock and has no hold check.
set_max_delay -ignore_clock_latency 5.464 -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 20 -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
