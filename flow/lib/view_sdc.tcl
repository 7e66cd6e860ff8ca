# Constraints of one mode as timing on the final layout reads them
source $::env(FLOW_LIB)/view_common.tcl

set mode $::env(MODE)
read_db $results/6_final.odb
read_corner_views
set parasitics [read_parasitics [dict keys $corners]]

# The port budgets name the register whose clock arrival is nearest the
# mean at both corners, so write_sdc gives each delay the -reference_pin
# chosen on this tree.
read_mode_constraints $mode
write_sdc -no_timestamp -digits 4 $views/$design.$mode.sdc
puts "constraints $views/$design.$mode.sdc, parasitics $parasitics"
