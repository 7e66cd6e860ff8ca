# Clock tree stage: constraints on the tree, then setup and hold repair at both corners
source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/repair.tcl

read_db $results/4_1_cts.odb
read_corner_views
read_constraints_with_tree
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement
read_constraints_after_estimate

report_worst_slack -max
report_worst_slack -min

# repair
repair_setup $setup_margin
repair_hold $hold_margin $hold_setup_guard
detailed_placement

# Legalising the hold buffers moves cells in the crowded channels, so setup
# is repaired once more on the legal placement.
estimate_parasitics -placement
repair_setup $setup_margin
detailed_placement
# No optimize_mirroring: the installed build visits nets of equal wirelength
# in heap-address order, so one input can give two databases (tool fault).
check_placement -verbose

# reports
estimate_parasitics -placement
read_constraints_after_estimate
set stage_reports $reports/4_cts
source $::env(FLOW_LIB)/stage_reports.tcl
write_db $results/4_cts.odb
