# Global route stage, second session (grt.tcl): repair on routed
# parasitics, antennas, reports
source $::env(FLOW_LIB)/repair.tcl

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
repair_setup $route_setup_margin
repair_hold $hold_margin $hold_setup_guard
repair_setup $route_setup_margin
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
source $::env(FLOW_LIB)/stage_reports.tcl
write_db $results/5_1_grt.odb
