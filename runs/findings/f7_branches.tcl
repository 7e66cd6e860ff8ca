# Worst setup slack at slow through each load of _05371_, before and after the tree stage repair
source $::env(FLOW_LIB)/common.tcl

read_db $::env(DATABASE)
read_corner_views
read_constraints_with_tree
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
read_constraints_after_estimate

set net [[ord::get_db_block] findNet _05371_]
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set path [lindex [find_timing_paths -through $pin -path_delay max -scenes slow] 0]
    set endpoint [get_full_name [$path pin]]
    puts [format "BRANCH %s %s slack %.3f endpoint %s" $::env(LABEL) [get_full_name $pin] [expr {[$path slack] * 1e9}] $endpoint]
}
