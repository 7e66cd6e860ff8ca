# Extraction of an ECO round's database, in a session of its own
source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/extract.tcl

read_db $::env(EXTRACT_ODB)
use_kit_via_resistances

foreach corner [dict keys $corners] {
    extract_corner $corner $::env(EXTRACT_PREFIX)_$corner.spef
}
