# Clock tree stage: both trees, built at the slow corner
source $::env(FLOW_LIB)/common.tcl

read_db $results/3_place.odb
read_views
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The tree builder stops on its dummy loads (CTS-0118) once a second corner
# is defined, so the tree is built in this session at the slow corner alone
# and repaired at both corners in the next.
repair_clock_inverters
source $::env(BLOCK_DIR)/clock.tcl
source $::env(FLOW_LIB)/scan_order.tcl

detailed_placement
check_placement -verbose
write_db $results/4_1_cts.odb
