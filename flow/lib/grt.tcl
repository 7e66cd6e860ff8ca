# Global route stage, in two sessions. The first routes, draws the
# congestion map and balances the clock tree on routed parasitics; the
# second routes the balanced block again and repairs it. In one session,
# repair_design stopped with EST-0104 after the tree was edited.
source $::env(FLOW_LIB)/common.tcl

set session $::env(GRT_SESSION)
if {$session ni {balance repair}} {
    error "GRT_SESSION is $session, not balance or repair"
}
read_db [expr {$session eq "balance" ? "$results/4_cts.odb" : "$results/5_1_grt_balanced.odb"}]
read_corner_views
read_constraints_with_tree
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set stage_reports $reports/5_1_grt
file mkdir $stage_reports

# layers
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
if {$session eq "balance"} {
    source $::env(FLOW_LIB)/grt_balance.tcl
} else {
    global_route -congestion_report_file $stage_reports/congestion_balanced.rpt -verbose
    source $::env(FLOW_LIB)/grt_repair.tcl
}
