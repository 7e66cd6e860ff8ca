# ECO stage: repair on extracted parasitics and an incremental route, in rounds
source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/repair.tcl

set stage_reports $reports/5_3_eco
file mkdir $stage_reports

# rounds
# Each round runs in a session of its own, from the last round's database
# and parasitics. OpenROAD 26Q2 crashed in the second round's incremental
# global route when both rounds shared one session (attempt G, round 2).
# A further round follows while any pin is over its slew, capacitance or
# fanout limit, while setup or hold fails, or while the spread that the
# rounds read is over 0.45 ns, up to three rounds. This figure reads the
# late arrivals with both corners loaded, about 0.05 ns over our clock-tree
# script's at slow. A round's balance and hold repair judge new wires by
# estimate, so a later round can end worse than an earlier one: the round
# kept is the one with no violation and the least spread, or the last.

# One round in a session of its own: its line of the summary, and its
# figures with whether it ended clean.
proc run_round {round label summary} {
    global results stage_reports
    set ::env(ECO_ROUND) $round
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $results/logs/5_3_eco_round$round.log \
        $::env(FLOW_LIB)/eco.tcl >@ stdout 2>@ stderr
    set channel [open $stage_reports/eco_round$round.txt]
    set figures [dict create {*}[read $channel]]
    close $channel
    dict with figures {
        puts $summary [format "%-7s %10.3f %10.3f %10d %10d %10d %10.3f %10d" $label $setup $hold $slew $cap $fanout $spread $rerouted]
        flush $summary
        set clean [expr {$slew + $cap + $fanout == 0 && $setup >= 0 && $hold >= 0 && $violations == 0 && $antennas == 0}]
    }
    dict set figures clean $clean
    return $figures
}

if {![info exists ::env(ECO_ROUND)]} {
    set summary [open $stage_reports/eco_summary.txt w]
    puts $summary [format "%-7s %10s %10s %10s %10s %10s %10s %10s" round setup_wns hold_wns slew cap fanout spread_ns rerouted]
    set max_rounds 3
    set spread_goal 0.45
    set kept ""
    set kept_spread inf
    for {set round 1} {1} {incr round} {
        set figures [run_round $round $round $summary]
        dict set rounds $round $figures
        set clean [dict get $figures clean]
        if {$clean && [dict get $figures spread] < $kept_spread} {
            set kept $round
            set kept_spread [dict get $figures spread]
        }
        if {($clean && [dict get $figures spread] <= $spread_goal) || $round == $max_rounds} break
    }
    # A repair round follows when no round ended clean: repair and routing
    # again only, from the last round, with no clock balance, so the clock
    # wires that the last round measured stay as they are. Run r5 ended its
    # third round 0.017 ns short of hold at slow, on a scan pair into a
    # gated tree that the balance had left late.
    if {$kept eq ""} {
        incr round
        set ::env(ECO_REPAIR_ONLY) 1
        set figures [run_round $round ${round}r $summary]
        dict set rounds $round $figures
        puts $summary "repair round: [expr {[dict get $figures clean] ? {clean} : {not clean}}]"
    }
    if {$kept eq ""} {
        set kept $round
    }
    file copy -force $results/5_3_eco_round$kept.odb $results/5_3_eco.odb
    set sram_buffered 0
    for {set index 1} {$index <= $kept} {incr index} {
        incr sram_buffered [dict get $rounds $index sram_buffered]
    }
    puts $summary "rounds: $round"
    puts $summary "round kept: $kept"
    puts $summary "SRAM inputs buffered: $sram_buffered"
    puts $summary "clock nets split at a column: [dict get $rounds 1 split]"
    puts $summary "router DRC violations: [dict get $rounds $kept violations]"
    puts $summary "antenna violations: [dict get $rounds $kept antennas]"
    close $summary
    exit
}

set round $::env(ECO_ROUND)
if {$round == 1} {
    read_db $results/5_2_route.odb
} else {
    read_db $results/5_3_eco_round[expr {$round - 1}].odb
}
read_corner_views
read_constraints_with_tree
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]

# parasitics
# The routed wires are extracted as sign-off extracts them, one SPEF for
# each corner, and each SPEF is read again after the SDC, whose port loads
# would otherwise be timed wrongly. Extraction drops the router's patches
# from every wire that it reads, and a round keeps most wires, so each
# database is written first and extracted in a session of its own
# (flow/lib/eco_extract.tcl).
proc extract {name} {
    global corners results
    write_db $results/$name.odb
    set ::env(EXTRACT_ODB) $results/$name.odb
    set ::env(EXTRACT_PREFIX) $results/$name
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $results/logs/${name}_extract.log \
        $::env(FLOW_LIB)/eco_extract.tcl >@ stdout 2>@ stderr
    read_extraction $name
}
proc read_extraction {name} {
    global corners results
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $results/${name}_$corner.spef
    }
    read_constraints_after_estimate
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $results/${name}_$corner.spef
    }
}
if {$round == 1} {
    extract 5_3_eco_before
} else {
    read_extraction 5_3_eco_round[expr {$round - 1}]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# touched nets
# A round routes again only the nets whose pins it changed or moved. The
# rest keep their wires, clock nets among them, so the next round's
# balance reads the same clock wires that this one measured. Attempt F
# rerouted every net in each round, and its third round moved the spread
# from 0.398 to 0.663 ns (run record Release 1.0.1).
proc pin_names {net} {
    set names [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc begin_round {} {
    global layer_adjustments
    remove_fillers
    set block [ord::get_db_block]
    set ::round_cells [dict create]
    foreach inst [$block getInsts] {
        dict set ::round_cells [$inst getName] [cell_state $inst]
    }
    set ::round_nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set ::round_nets [$net getName] [pin_names $net]
    }
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
}

proc touched_nets {} {
    set touched {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $::round_nets $name] || [dict get $::round_nets $name] ne [pin_names $net]} {
            lappend touched $net
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $::round_cells [$inst getName]] ||
                [dict get $::round_cells [$inst getName]] ne [cell_state $inst]} {
                lappend touched $net
                break
            }
        }
    }
    return $touched
}

begin_round

# clock nets
# Sign-off holds every clock pin to 150 ps of slew at the typical corner.
# Tree buffers on the long branches that the SRAM rows force are the ones
# over it, so a buffer whose loads see more than 0.15 ns at the slow corner
# is swapped for the largest one.
source $::env(FLOW_LIB)/clock_nets.tcl
set split 0
if {$round == 1} {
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

    # Legalisation after the tree stage can still leave a tree buffer
    # across a masking column from its sinks (flow/lib/clock_nets.tcl).
    set split [split_clock_nets_at_columns clkbuf_eco_column sg13g2_buf_16]
    puts "clock nets split at a column: $split"
}

# SRAM inputs
# The SRAMs limit the slew at their inputs to 0.595 ns at slow, where the
# cells allow 2.5. Route-7 ended with 2 SRAM pins over it after three
# rounds: repair judges the nets that it makes with no wire (EST-0027), so
# a buffer that it put 330 um from an SRAM drove it at 0.606 ns, and a net
# that crosses a column reached 0.625 ns. Each SRAM input whose extracted
# slew is over half its limit at slow gets a buffer of its own beside the
# pin, which leaves the SRAM only a few microns of wire. Every such pin had
# over 4 ns of setup slack on route-7.
set sram_slew_threshold 0.3
set sram_buffer_master sg13g2_buf_4
set sram_buffered 0
set sram_index 0
proc buffer_sram_inputs {} {
    global sram_slew_threshold sram_buffer_master sram_buffered
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $sram_buffer_master]
    set added 0
    foreach inst [block_macros] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
            if {[string match sram_in_* [$driver getName]]} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew <= $sram_slew_threshold} continue
            lassign [beside_macro_pin $iterm [$master getWidth] [$master getHeight]] x y
            while {[$block findInst sram_in_$::sram_index] ne "NULL" || [$block findNet sram_in_net_$::sram_index] ne "NULL"} {
                incr ::sram_index
            }
            set buffer [odb::dbInst_create $block $master sram_in_$::sram_index]
            set output [odb::dbNet_create $block sram_in_net_$::sram_index]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            $iterm disconnect
            $iterm connect $output
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr sram_buffered
            incr added
        }
    }
    return $added
}

# Repair with margins. Sign-off extracts the slow corner with larger
# resistance and capacitance than the estimates that new nets get, so slew
# and capacitance are repaired with margins.
proc repair {} {
    global electrical_margin route_setup_margin hold_margin hold_setup_guard
        repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    repair_setup $route_setup_margin
    repair_hold $hold_margin $hold_setup_guard
    repair_setup $route_setup_margin
}

proc finish_round {stage_reports} {
    global fill_cells
    set violations [route_with_antenna_repair $stage_reports]
    filler_placement $fill_cells
    global_connect
    return $violations
}

# Clock spread
# Global route balances the clk tree on routed parasitics
# (flow/lib/clock_nets.tcl); each round reports the spread of its registers'
# arrivals on its own extraction, with both corners loaded, as a figure
# only. Route-8 read 0.503 ns here after its last round, where our
# clock-tree script read 0.452 ns on sign-off's extraction.
proc clock_spread {} {
    lassign [balance_clock_subtrees clk eco_balance 1e9 sg13g2_buf_2 0.13 300 8] moved chained worst target low high
    expr {$high - $low}
}

# A subtree moved away leaves a tree buffer with no load. The router gives
# its net no guide when it routes afresh (DRT-0222), so such buffers go,
# before the balance and after it.
proc remove_unloaded_clock_buffers {} {
    set removed 0
    while {1} {
        set unloaded {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![is_buffer $inst]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
            if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
            lappend unloaded [list $inst $output]
        }
        if {![llength $unloaded]} break
        foreach pair $unloaded {
            lassign $pair inst output
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
    return $removed
}

# A register hung straight on a tree net above the leaves is in no
# buffer's subtree, so the balance never looks at it. Attempt E's earliest
# register was one, 0.30 ns early. An early one gets a chain of its own.
proc balance_lone_registers {port tolerance chain_master_name chain_step skip_roots} {
    set chain_master [[ord::get_db] findMaster $chain_master_name]
    set roots [clock_tree_roots $port]
    set all {}
    foreach root $roots {
        lappend all {*}[register_sinks_below $root]
    }
    set target [mean_of [lmap iterm $all {clock_pin_arrival $iterm}]]
    set chained 0
    foreach root $roots {
        if {$root in $skip_roots} continue
        set nets [list $root]
        foreach pair [lindex [clock_tree_walk $root] 0] {
            lappend nets [lindex $pair 0]
        }
        foreach net $nets {
            lassign [net_loads $net] buffers pins
            if {![llength $buffers]} continue
            foreach pin $pins {
                if {[is_clock_gate [$pin getInst]]} continue
                set error [expr {[clock_pin_arrival $pin] - $target}]
                set steps [expr {int(-$error / $chain_step)}]
                if {$error > -$tolerance || $steps == 0} continue
                puts [format "clock balance: %s early by %.3f ns, %d chain buffers" [[$pin getInst] getName] [expr {-$error}] $steps]
                for {} {$steps > 0} {incr steps -1} {
                    insert_clock_buffer $pin $chain_master eco_balance
                    incr chained
                }
            }
        }
    }
    return $chained
}

# Hold cells that the routed wires no longer need
# Hold is repaired at the tree stage and at global route on estimated
# wires. Release 1.1 ended with 162 hold cells whose paths kept the margin
# at both corners without them. In the first round a hold cell goes where,
# at each corner, the worst hold path through it keeps the margin and
# 0.05 ns more without the cell's own delay. One cell at most goes from
# each endpoint's worst path, since the cells of a chain share one slack,
# and repair puts back any delay that a path still needs.
proc remove_spare_hold_cells {} {
    global hold_margin corners
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set spare inf
        set endpoints {}
        foreach corner [dict keys $corners] {
            set path [lindex [find_timing_paths -through [get_pins $name/X] -path_delay min -scenes $corner] 0]
            if {$path eq ""} {
                set spare -inf
                break
            }
            set input ""
            set output ""
            foreach point [get_property $path points] {
                switch -- [get_full_name [get_property $point pin]] \
                    $name/A {set input [get_property $point arrival]} \
                    $name/X {set output [get_property $point arrival]}
            }
            set spare [expr {min($spare, [get_property $path slack] - ($output - $input))}]
            lappend endpoints [get_full_name [get_property $path endpoint]]
        }
        if {$spare >= $hold_margin + 0.05} {
            lappend candidates [list $spare $name $endpoints]
        }
    }
    set taken [dict create]
    set spare_cells {}
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate spare name endpoints
        set shared 0
        foreach endpoint $endpoints {
            if {[dict exists $taken $endpoint]} {
                set shared 1
            }
        }
        if {$shared} continue
        foreach endpoint $endpoints {
            dict set taken $endpoint 1
        }
        lappend spare_cells $name
    }
    # remove_buffers with no names takes out every buffer, the clock tree too
    if {[llength $spare_cells]} {
        remove_buffers {*}$spare_cells
    }
    return [llength $spare_cells]
}

# The balance at global route reads global-route parasitics, which do not
# see how the detailed router takes a clock wire over a column. Each round
# therefore balances the tree again on the last extraction, before repair.
proc eco_round {stage_reports} {
    global round
    if {$round == 1} {
        puts "hold cells removed: [remove_spare_hold_cells]"
    }
    puts "SRAM inputs buffered: [buffer_sram_inputs]"
    if {[info exists ::env(ECO_REPAIR_ONLY)]} {
        puts "repair round: the clock tree is left as it is"
    } else {
        puts "clock buffers without load removed: [remove_unloaded_clock_buffers]"
        lassign [balance_clock_gates clk eco_balance 0.1 sg13g2_buf_2 0.13 300 8] gates_moved gates_chained gate_trees
        puts "clock gates moved: $gates_moved, chain buffers: $gates_chained"
        lassign [balance_clock_subtrees clk eco_balance 0.1 sg13g2_buf_2 0.13 300 8 $gate_trees] moved chained
        puts "clock subtrees moved: $moved, chain buffers: $chained, buffers left without load removed: [remove_unloaded_clock_buffers]"
        puts "chain buffers ahead of lone early registers: [balance_lone_registers clk 0.1 sg13g2_buf_2 0.13 $gate_trees]"
    }
    repair
    detailed_placement
    check_placement -verbose
    set touched [touched_nets]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set ::rerouted [llength $touched]
    puts "nets routed again: $::rerouted"
    global_route -end_incremental -congestion_report_file $stage_reports/congestion.rpt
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

# this round
set violations [eco_round $stage_reports]
if {![design_is_routed]} {
    write_db $results/5_3_eco_failed.odb
    error "the design has unrouted nets after round $round"
}
check_placement -verbose
set antennas [check_antennas -report_file $stage_reports/antennas_round$round.txt]
extract 5_3_eco_round$round
lassign [electrical_violations $stage_reports/electrical_round$round.txt] slew cap fanout
set channel [open $stage_reports/eco_round$round.txt w]
puts $channel [list setup [sta::worst_slack -max] hold [sta::worst_slack -min] slew $slew cap $cap fanout $fanout \
    spread [clock_spread] rerouted $::rerouted violations $violations antennas $antennas \
    sram_buffered $sram_buffered split $split]
close $channel
