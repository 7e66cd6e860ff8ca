# Extraction of an ECO round's database, in a session of its own
source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/extract.tcl

read_db $::env(EXTRACT_ODB)
use_kit_via_resistances

# adjust_rc scales from the last factor set in the session, not from the
# extraction, so the factor goes back to 1 before the next corner.
foreach corner [dict keys $corners] {
    extract_corner $corner $::env(EXTRACT_PREFIX)_$corner.spef
    adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
}
