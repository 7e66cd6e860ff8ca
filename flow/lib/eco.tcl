# ECO stage: timing repair on extracted parasitics, then an incremental route
source $::env(FLOW_LIB)/common.tcl

read_db $results/5_2_route.odb
read_corner_views
read_constraints_with_tree
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]

set stage_reports $reports/5_3_eco
file mkdir $stage_reports

# parasitics
# The routed wires are extracted with the platform's rules, and the SPEF is
# read again after the SDC, whose port loads would otherwise be timed
# wrongly.
proc extract {name} {
    global corners platform_dir results
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $results/$name.spef
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $results/$name.spef
    }
    read_constraints_after_estimate
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $results/$name.spef
    }
}
extract 5_3_eco_before
report_worst_slack -max
report_worst_slack -min
report_tns

# clock nets
# Sign-off holds every clock pin to 150 ps of slew at the typical corner.
# Tree buffers on the long branches that the SRAM rows force are the ones
# over it, so a buffer whose loads see more than 0.15 ns at the slow corner
# is swapped for the largest one.
set block [ord::get_db_block]
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set clock_slew_limit 0.15
set upsized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    if {$driver eq "" || $worst <= $clock_slew_limit} continue
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || [$driver getMaster] eq $strong_buffer} continue
    $driver swapMaster $strong_buffer
    incr upsized
}
puts "clock buffers upsized for slew: $upsized"

# repair
# Sign-off extracts the slow corner with larger resistance and capacitance
# than these parasitics, so slew and capacitance are repaired with margins.
remove_fillers
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $route_setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
repair_timing -setup -setup_margin $route_setup_margin -verbose
detailed_placement
check_placement -verbose

# route again
# The detailed router crashed on this database when it was asked to mend
# only the touched nets, after it had rejected some of the existing wires as
# non-orthogonal. Every signal wire is therefore taken out and the design
# routed afresh, at about the cost of the first route.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $stage_reports/congestion.rpt -verbose

set violations [route_with_antenna_repair $stage_reports]

# filler cells, checks
filler_placement $fill_cells
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $stage_reports/antennas.txt]
set summary [open $stage_reports/eco_summary.txt w]
puts $summary "router DRC violations: $violations"
puts $summary "antenna violations: $antennas"
close $summary
if {![design_is_routed]} {
    write_db $results/5_3_eco_failed.odb
    error "the design has unrouted nets"
}
write_db $results/5_3_eco.odb
