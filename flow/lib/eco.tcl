# ECO stage: repair on extracted parasitics and a new route, in rounds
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
# The routed wires are extracted as sign-off extracts them, one SPEF for
# each corner, and each SPEF is read again after the SDC, whose port loads
# would otherwise be timed wrongly.
source $::env(FLOW_LIB)/extract.tcl
use_kit_via_resistances
proc extract {name} {
    global corners results
    foreach corner [dict keys $corners] {
        extract_corner $corner $results/${name}_$corner.spef
    }
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $results/${name}_$corner.spef
    }
    read_constraints_after_estimate
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $results/${name}_$corner.spef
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

# Legalisation can leave a tree buffer across a masking column from all its
# sinks, and its net then went round the column: route-6 had 13 clock pins
# at 323 ps of slew at typical behind such nets. The sinks across a column
# from their driver get a buffer of their own, placed among them.
set columns {}
foreach inst [block_macros] {
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax] [$box yMax]]
    }
}
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach column $columns {
        lassign $column left right top
        if {$driver_y > $top} continue
        set far {}
        set x_sum 0
        set y_sum 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            lassign [[$iterm getInst] getLocation] x y
            if {$y > $top} continue
            if {($driver_x < $left && $x > $right) || ($driver_x > $right && $x < $left)} {
                lappend far $iterm
                incr x_sum $x
                incr y_sum $y
            }
        }
        if {![llength $far]} continue
        set buffer [odb::dbInst_create $block $strong_buffer clkbuf_eco_column_$split]
        set branch [odb::dbNet_create $block clknet_eco_column_$split]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $branch
        }
        $buffer setLocation [expr {$x_sum / [llength $far]}] [expr {$y_sum / [llength $far]}]
        $buffer setPlacementStatus PLACED
        incr split
        break
    }
}
puts "clock nets split at a column: $split"

# Repair with margins. Sign-off extracts the slow corner with larger
# resistance and capacitance than the estimates that new nets get, so slew
# and capacitance are repaired with margins.
proc repair {} {
    global electrical_margin route_setup_margin hold_margin hold_setup_guard
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    repair_timing -setup -skip_buffer_removal -setup_margin $route_setup_margin -verbose
    repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_guard -verbose
    repair_timing -setup -skip_buffer_removal -setup_margin $route_setup_margin -verbose
}

proc finish_round {stage_reports} {
    global fill_cells
    set violations [route_with_antenna_repair $stage_reports]
    filler_placement $fill_cells
    global_connect
    return $violations
}

# A round takes every signal wire out and routes the design afresh. The
# detailed router crashed on the first routed block when it was asked to
# mend only the touched nets, after it had rejected some of its wires as
# non-orthogonal. Extraction also drops the router's patches from the wires
# that it reads, so no wire that was extracted is kept.
proc eco_round {stage_reports} {
    global layer_adjustments
    remove_fillers
    repair
    detailed_placement
    check_placement -verbose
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
    return [finish_round $stage_reports]
}

# Violations by limit, counted from the timer's report, since its fanout
# count crashes this version.
proc electrical_violations {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set counts {slew 0 capacitance 0 fanout 0}
    set limit ""
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> name]} {
            set limit $name
        } elseif {[string match "*VIOLATED*" $line]} {
            if {$limit eq ""} {
                error "$file: a violation outside any limit's section"
            }
            dict incr counts $limit
        }
    }
    close $channel
    return [dict values $counts]
}

# rounds
# Each round's database is written before it is extracted again. While any
# pin is over its slew, capacitance or fanout limit, a further round
# follows, at most two.
set summary [open $stage_reports/eco_summary.txt w]
puts $summary [format "%-7s %10s %10s %10s %10s %10s" round setup_wns hold_wns slew cap fanout]
set max_rounds 3
for {set round 1} {1} {incr round} {
    set violations [eco_round $stage_reports]
    if {![design_is_routed]} {
        write_db $results/5_3_eco_failed.odb
        error "the design has unrouted nets after round $round"
    }
    check_placement -verbose
    set antennas [check_antennas -report_file $stage_reports/antennas.txt]
    write_db $results/5_3_eco.odb
    extract 5_3_eco_round$round
    set counts [electrical_violations $stage_reports/electrical_round$round.txt]
    puts $summary [format "%-7d %10.3f %10.3f %10d %10d %10d" $round [sta::worst_slack -max] [sta::worst_slack -min] {*}$counts]
    if {[tcl::mathop::+ {*}$counts] == 0 || $round == $max_rounds} break
}

puts $summary "rounds: $round"
puts $summary "router DRC violations: $violations"
puts $summary "antenna violations: $antennas"
close $summary
