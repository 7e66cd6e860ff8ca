# Global route stage: routing guides, repair on routed parasitics, antennas
source $::env(FLOW_LIB)/common.tcl

read_db $results/4_cts.odb
read_corner_views
read_constraints_with_tree
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set stage_reports $reports/5_1_grt
file mkdir $stage_reports

# layers
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# The router is let finish with congestion so that the map shows where it
# is. The overflow table goes to the report as well as the log.
pin_access
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $stage_reports/congestion.rpt -verbose
set route_log [utl::teeStringEnd]
set channel [open $stage_reports/overflow.txt w]
puts $channel $route_log
close $channel
set totals [regexp -all -inline {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $route_log]
if {![llength $totals]} {
    error "no overflow total in the global route's report"
}
set overflow [lindex $totals end]

# congestion map
# The stage runs in the GUI, offscreen, which the heat map needs.
if {![gui::enabled]} {
    error "the congestion map needs openroad -gui"
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 1000 $stage_reports/congestion.png
gui::dump_heatmap Routing $stage_reports/congestion.csv
gui::set_display_controls "Heat Maps/Routing Congestion" visible false

if {$overflow > $overflow_limit} {
    write_db $results/5_1_grt_failed.odb
    error "global route ends with an overflow of $overflow, see $stage_reports/congestion.png"
}

# timing on routed parasitics, before repair
estimate_parasitics -global_routing
read_constraints_after_estimate
report_worst_slack -max
report_worst_slack -min
report_tns

# repair
# Only the nets that repair and legalisation touch are routed again.
global_route -start_incremental
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -skip_buffer_removal -setup_margin $route_setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_guard -verbose
repair_timing -setup -skip_buffer_removal -setup_margin $route_setup_margin -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $stage_reports/congestion_repair.rpt

# antennas
# Diodes go in beside the gates that a long wire would charge, and the nets
# they join are routed again.
estimate_parasitics -global_routing
repair_antennas $diode_cell -iterations $antenna_iterations
check_placement -verbose
check_antennas -report_file $stage_reports/antennas.txt

# reports
estimate_parasitics -global_routing
read_constraints_after_estimate
set timing_corners [dict keys $corners]
set timing_dir $stage_reports
source $::env(FLOW_LIB)/clock_report.tcl
source $::env(FLOW_LIB)/timing_report.tcl
utl::redirectFileBegin $stage_reports/cells.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd
write_db $results/5_1_grt.odb
