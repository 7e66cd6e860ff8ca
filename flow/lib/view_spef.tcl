# Parasitics of the final layout at one corner
source $::env(FLOW_LIB)/view_common.tcl
source $::env(FLOW_LIB)/extract.tcl

set spef $::env(SPEF)
set corner [view_corner $spef]
read_db $results/6_final.odb
set cuts [use_kit_via_resistances]
set scale [extract_corner $corner $spef]
puts "parasitics $spef at $corner, capacitance x $scale, $cuts cut layers at the kit's resistance"
