# Two slow extractions in one session, to see whether adjust_rc scales from
# the nominal extraction or from the previous factor
source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/extract.tcl
read_db $::env(DATABASE)
use_kit_via_resistances
extract_corner slow spef/first_slow.spef
extract_corner fast spef/second_fast.spef
extract_corner slow spef/third_slow.spef
