# Final stage: final database, DEF and netlist, then timing on extracted parasitics
source $::env(FLOW_LIB)/common.tcl

read_db $results/5_3_eco.odb
read_corner_views
read_constraints_with_tree
source $platform_dir/setRC.tcl

set stage_reports $reports/6_final
file mkdir $stage_reports

# results
# The database and DEF are written before extraction, which drops the
# router's patches. The notch obstructions stay in the database and are left
# out of the DEF that the GDS is streamed from.
global_connect
write_db $results/6_final.odb
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $results/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill_* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $results/6_final.v

# timing on extracted parasitics
# Each corner gets its own SPEF, extracted as sign-off extracts it, and each
# is read again after the SDC, whose port loads would otherwise be timed
# wrongly.
source $::env(FLOW_LIB)/extract.tcl
use_kit_via_resistances
foreach corner [dict keys $corners] {
    extract_corner $corner $results/6_final_$corner.spef
}
foreach corner [dict keys $corners] {
    read_spef -corner $corner $results/6_final_$corner.spef
}
read_constraints_after_estimate
foreach corner [dict keys $corners] {
    read_spef -corner $corner $results/6_final_$corner.spef
}
source $::env(FLOW_LIB)/stage_reports.tcl
