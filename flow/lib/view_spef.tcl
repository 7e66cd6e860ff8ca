# Parasitics of the final layout
source $::env(FLOW_LIB)/view_common.tcl

set spef $views/$design.spef
file delete $spef
read_db $results/6_final.odb

# The platform's rules hold one process corner, so one SPEF serves every
# timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules

# write_spef only reports an empty extraction, as on a database without
# detailed routes, so the file itself is checked.
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
    error "no parasitics were written to $spef"
}
