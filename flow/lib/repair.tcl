# Buffers that setup repair keeps
# Setup repair may take buffers out, except the buffers that carry a net
# across a masking column (flow/lib/place.tcl) and those beside SRAM inputs
# (flow/lib/eco.tcl). Without removal, the tree stage's repair strung seven
# single-fanout buffers onto one path that later passes could only resize.
# Hold repair runs with the mark cleared: it stops with RSZ-3009 on a net
# whose only load is a kept buffer.
proc keep_placed_buffers {keep} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match crossing_* [$inst getName]] || [string match sram_in_* [$inst getName]]} {
            $inst setDoNotTouch $keep
            incr kept
        }
    }
    return $kept
}

proc repair_setup {margin} {
    puts "buffers kept through setup repair: [keep_placed_buffers 1]"
    repair_timing -setup -setup_margin $margin -verbose
    keep_placed_buffers 0
}

# Input hold in the block's timing views
# Sign-off times inputs from the mean clock arrival, so hold repair gives an
# input path only the delay that the spread of the registers needs. The
# Liberty views give each input's hold requirement from the clk pin instead,
# with the whole insertion delay in it: up to 1.62 ns at slow in release 1.1
# (m_axis_tready). While hold is repaired, each input on clk is also timed
# from a virtual clock at the pin with a minimum input delay of 0.65 ns.
# Against final-1's views this holds every requirement under 0.4 ns at fast
# and under 0.1 ns at slow, with the hold margin. Setting the delay on the
# clk clock itself replaced the budget's maximum delay (OpenSTA keeps one
# delay per clock edge), so the virtual clock carries it and goes after.
set view_hold_inputs {s_axis_tdata[*] s_axis_tvalid m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set view_hold_delay 0.65

proc repair_hold {margin setup_guard} {
    global view_hold_inputs view_hold_delay
    create_clock -name view_hold -period [get_property [get_clocks clk] period]
    set_input_delay -add_delay -min $view_hold_delay -clock view_hold [get_ports $view_hold_inputs]
    repair_timing -hold -hold_margin $margin -setup_margin $setup_guard -verbose
    delete_clock [get_clocks view_hold]
}
