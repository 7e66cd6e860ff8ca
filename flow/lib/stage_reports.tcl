# Clock, timing and cell reports of a stage, written to $stage_reports at
# every corner
set timing_corners [dict keys $corners]
set timing_dir $stage_reports
file mkdir $timing_dir
source $::env(FLOW_LIB)/clock_report.tcl
source $::env(FLOW_LIB)/timing_report.tcl
utl::redirectFileBegin $stage_reports/cells.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd
