# Campbellite-CHN scan shift mode

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 1.2 [get_clocks cfg_clk]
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
# Shift selects the scan input of every flop, opens every clock gate and
# bypasses the reset synchronisers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# clk chains and stream ports
set clk_in [get_ports {s_axis_tdata[*] s_axis_tvalid m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tdest[*] m_axis_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 10.0 $clk_in
set_input_delay {*}$clk_outside -min 0.0 $clk_in
set_output_delay {*}$clk_outside -max 10.0 $clk_out
set_output_delay {*}$clk_outside -min 0.0 $clk_out

# cfg_clk chain and register port
set cfg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set cfg_out [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$cfg_outside -max 10.0 $cfg_in
set_input_delay {*}$cfg_outside -min 0.0 $cfg_in
set_output_delay {*}$cfg_outside -max 10.0 $cfg_out
set_output_delay {*}$cfg_outside -min 0.0 $cfg_out

# crossings between clk and cfg_clk
# Each chain stays in one domain, so no shift path crosses. The functional
# crossings that remain are bounded by one period as in functional mode, and
# hold does not apply.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# asynchronous resets
# The tester holds both resets released while it shifts. With the
# synchronisers bypassed they reach every flop, and one period bounds them.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
