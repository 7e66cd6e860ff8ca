# Detailed route stage: routing, antenna repair, filler cells
source $::env(FLOW_LIB)/common.tcl

read_db $results/5_1_grt.odb
read_corner_views
read_constraints_with_tree
source $platform_dir/setRC.tcl

set stage_reports $reports/5_2_route
file mkdir $stage_reports
set_routing_layers -signal [join $signal_layers -]

# detailed route and antennas
set violations [route_with_antenna_repair $stage_reports]

# filler cells
filler_placement $fill_cells
global_connect
check_placement -verbose

# checks and reports
set antennas [check_antennas -report_file $stage_reports/antennas.txt]
set summary [open $stage_reports/route_summary.txt w]
puts $summary "router DRC violations: $violations"
puts $summary "antenna violations: $antennas"
close $summary
utl::redirectFileBegin $stage_reports/cells.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd
if {![design_is_routed]} {
    write_db $results/5_2_route_failed.odb
    error "the design has unrouted nets"
}
write_db $results/5_2_route.odb
