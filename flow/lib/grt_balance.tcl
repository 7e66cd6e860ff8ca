# Global route stage, first session (grt.tcl): route, congestion map,
# clock tree balance

# global route
# The router is let finish with congestion so that the map shows where it
# is. The overflow table goes to the report as well as the log.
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

# clock tree balance
# Arrivals on routed parasitics; subtrees late or early by more than 0.1 ns
# against the mean register arrival are moved (flow/lib/clock_nets.tcl),
# in up to three passes, each routed again before the next is measured.
estimate_parasitics -global_routing
source $::env(FLOW_LIB)/clock_nets.tcl
set balance [open $stage_reports/clock_balance.txt w]
puts $balance [format "%-5s %8s %8s %8s %8s %8s %8s" pass target_ns worst_ns min_ns max_ns moved chained]
for {set pass 0} {$pass < 3} {incr pass} {
    global_route -start_incremental
    lassign [balance_clock_subtrees clk balance 0.1 sg13g2_buf_2 0.13 300 8] moved chained worst target low high
    puts $balance [format "%-5d %8.3f %8.3f %8.3f %8.3f %8d %8d" $pass $target $worst $low $high $moved $chained]
    detailed_placement
    global_route -end_incremental -congestion_report_file $stage_reports/congestion_balance.rpt
    estimate_parasitics -global_routing
    if {$moved + $chained == 0} break
}
lassign [balance_clock_subtrees clk balance 1e9 sg13g2_buf_2 0.13 300 8] moved chained worst target low high
puts $balance [format "%-5s %8.3f %8.3f %8.3f %8.3f" after $target $worst $low $high]
close $balance
check_placement -verbose
write_db $results/5_1_grt_balanced.odb
