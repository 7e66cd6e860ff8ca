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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $results/6_final.spef
# The SPEF is read again after the SDC, whose port loads would otherwise
# be timed wrongly.
foreach corner [dict keys $corners] {
    read_spef -corner $corner $results/6_final.spef
}
read_constraints_after_estimate
foreach corner [dict keys $corners] {
    read_spef -corner $corner $results/6_final.spef
}
set timing_corners [dict keys $corners]
set timing_dir $stage_reports
source $::env(FLOW_LIB)/clock_report.tcl
source $::env(FLOW_LIB)/timing_report.tcl
utl::redirectFileBegin $stage_reports/cells.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd
