# Final netlist, with and without supply pins
source $::env(FLOW_LIB)/view_common.tcl

read_db $results/6_final.odb

# Filler cells have no logic and no signal pin, so both netlists leave them out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill_* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $views/$design.pg.v
