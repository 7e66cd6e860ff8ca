# Campbellite-CHN functional mode

# clocks
create_clock -name clk -period 7.518 [get_ports clk]
set_clock_uncertainty -setup 0.226 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# Functional mode holds scan shift off and keeps the reset synchronisers in
# the path, so the scan multiplexers and the reset bypass carry no paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# stream input
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$clk_outside -max 2.8 $stream_in
set_input_delay {*}$clk_outside -min 0.0 $stream_in
set_output_delay {*}$clk_outside -max 2.8 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports s_axis_tready]

# stream output
set stream_out [get_ports {m_axis_tdata[*] m_axis_tdest[*] m_axis_tvalid}]
set_output_delay {*}$clk_outside -max 3.8 $stream_out
set_output_delay {*}$clk_outside -min 0.0 $stream_out
set_input_delay {*}$clk_outside -max 3.8 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports m_axis_tready]

# register port
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 9.0 $register_in
set_input_delay {*}$cfg_outside -min 0.0 $register_in
set_output_delay {*}$cfg_outside -max 9.0 $register_out
set_output_delay {*}$cfg_outside -min 0.0 $register_out

# scan ports
# The chains are idle here. Their ports get the budgets of the functional
# ports on the same clock so that every endpoint stays timed.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 3.8 $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max 3.8 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$cfg_outside -max 9.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 9.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[7]}]

# crossings between clk and cfg_clk
# The clocks are asynchronous. Request and acknowledge pass two-flop
# synchronisers, and address, data and read data are held while they cross.
# One clk period bounds every crossing, so a held word settles before the
# synchronised request or acknowledge that qualifies it. Hold does not apply.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# asynchronous resets
# Each reset is asserted at any time and released through its chn_reset_sync,
# so it has no clock. One period of its own domain bounds its wire to the
# synchroniser, and hold does not apply.
set_max_delay 7.518 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
