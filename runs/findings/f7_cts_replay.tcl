# The first setup repair of cts_repair.tcl replayed on 4_1_cts.odb, with the
# path from m_axis_tready to out_free[2] reported before and after
source $::env(FLOW_LIB)/common.tcl

read_db $results/4_1_cts.odb
read_corner_views
read_constraints_with_tree
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement
read_constraints_after_estimate

set endpoint [get_pins {u_stream_out.out_free[2]$_DFFE_PN0P_/D}]
proc show {title} {
    global endpoint
    puts "PATH $title"
    report_checks -from [get_ports m_axis_tready] -to $endpoint -path_delay max -fields {fanout cap slew input_pin} -digits 3 -scenes slow
    foreach name {_05371_} {
        set net [[ord::get_db_block] findNet $name]
        puts "LOADS $title $name: [lmap iterm [$net getITerms] {expr {[[$iterm getInst] getName]}}]"
    }
}

show before
report_worst_slack -max
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin -verbose
show after_setup
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_guard -verbose
detailed_placement
estimate_parasitics -placement
show after_legalise
