# Detailed route stage: routing, antenna repair, filler cells
source $::env(FLOW_LIB)/common.tcl

read_db $results/5_1_grt.odb
read_corner_views
read_constraints_with_tree
source $platform_dir/setRC.tcl

set stage_reports $reports/5_2_route
file mkdir $stage_reports
set_routing_layers -signal [join $signal_layers -]

# detailed route
# The router's last count of violations is taken from its own log.
proc route {} {
    global stage_reports
    utl::teeStringBegin
    detailed_route -output_drc $stage_reports/drc.rpt -drc_report_iter_step 5 -verbose 1
    set counts [regexp -all -inline {Number of violations = (\d+)} [utl::teeStringEnd]]
    if {![llength $counts]} {
        error "the detailed router reported no count of violations"
    }
    return [lindex $counts end]
}
set violations [route]

# antennas
# A diode needs a new route for its net, so each round of repair is followed
# by another detailed route, until none is left or the rounds run out.
for {set round 0} {$round < $antenna_iterations} {incr round} {
    if {![check_antennas]} break
    repair_antennas $diode_cell
    set violations [route]
}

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
