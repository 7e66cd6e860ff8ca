# SATURATED ECO (since release 1.1) on the base's final database: STATUS bit 5, SATURATED
source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/eco_patch.tcl
source $::env(FLOW_LIB)/extract.tcl

read_db $::env(BASE_ODB)
read_corner_views
read_constraints_with_tree
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]

set stage_reports $reports/eco
file mkdir $stage_reports
set block [ord::get_db_block]
set patch $::env(PATCH)

# the base's cells
set base [dict create]
foreach inst [$block getInsts] {
    dict set base [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
set base_count [llength [$block getInsts]]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# copied cones
# The fan-in cones of the two new registers come from the patched RTL's
# synthesis (scripts/eco_cones.py), with their leaves joined to the
# registers of the same name here.
set created [eco_insert_cones $patch]
set registers [eco_patch_registers $patch]
puts "cells of the copied cones: [llength $created]"

# read data bit 5
# STATUS reads SATURATED in bit 5, where every other register of the map
# reads its own bit or 0. The read register's input is therefore ORed with
# acc_valid, the address 0x0002 and SATURATED, all registers.
set read_flop [eco_find_inst {u_reg_port_core.core_rdata[5]$_DFFE_PP_}]
set read_input [$read_flop findITerm D]
set old_input [$read_input getNet]
proc address_bit {bit} {
    [[eco_find_inst "u_reg_port_core.acc_addr\[$bit\]\$_DFFE_PP_"] findITerm Q] getNet
}
proc read_gate {name master inputs} {
    global block created
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_sat_read_$name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set output [odb::dbNet_create $block eco_sat_read_${name}_net]
    [$inst findITerm [expr {[string match sg13g2_n* $master] ? "Y" : "X"}]] connect $output
    lappend created $inst
    return $output
}
set high_zero [read_gate high sg13g2_nor4_1 [list A [address_bit 15] B [address_bit 14] C [address_bit 13] D [address_bit 12]]]
set middle_zero [read_gate middle sg13g2_nor4_1 [list A [address_bit 11] B [address_bit 10] C [address_bit 9] D [address_bit 8]]]
set low_zero [read_gate low sg13g2_nor4_1 [list A [address_bit 7] B [address_bit 6] C [address_bit 5] D [address_bit 4]]]
set bottom_zero [read_gate bottom sg13g2_nor3_1 [list A [address_bit 3] B [address_bit 2] C [address_bit 0]]]
set status_address [read_gate address sg13g2_and4_1 [list A $high_zero B $middle_zero C $low_zero D $bottom_zero]]
set valid [[[eco_find_inst {u_reg_port_core.acc_valid$_SDFFE_PN0P_}] findITerm Q] getNet]
set saturated [[[eco_find_inst [lsearch -inline $registers u_regfile.saturated*]] findITerm Q] getNet]
set status_read [read_gate status sg13g2_and4_1 [list A $status_address B [address_bit 1] C $valid D $saturated]]
set read_data [read_gate data sg13g2_or2_1 [list A $old_input B $status_read]]
$read_input disconnect
$read_input connect $read_data

# placement of the new cells
eco_place $created 12

# clock and scan
# Each new flop takes the nearest ungated clk leaf with room under the
# cells' fanout limit of 8. A gated leaf would lose a clip that comes
# between its enables. Each joins a chain of its own ahead of the nearest
# clk flop.
set max_fanout 8
set chains {}
set chain_next {}
foreach name $registers {
    set flop [eco_find_inst $name]
    set leaf [eco_clock_leaf $flop clk $max_fanout]
    [$flop findITerm CLK] connect $leaf
    lassign [eco_stitch $flop clk $created $chains] next chain
    lappend chains $chain
    lappend chain_next $next
    puts "$name: clock [$leaf getName], scan chain $chain ahead of [$next getName]"
}

# routing
# Only the nets with a pin on a new cell are routed again. Their old wires
# go, and global route then gives them new guides beside the kept wires.
proc route_nets {nets stage_reports} {
    global fill_cells
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $stage_reports/congestion.rpt
    set violations [route_with_antenna_repair $stage_reports]
    filler_placement $fill_cells
    global_connect
    return $violations
}

set rerouted [dict create]
foreach net [eco_nets_of $created] {
    dict set rerouted [$net getName] 1
}
set violations [route_nets [eco_nets_of $created] $stage_reports]

# parasitics
# Extraction drops the router's patches from every wire that it reads, so
# each round's database is written first and extracted in a session of
# its own (flow/lib/eco_extract.tcl). This session keeps its wires whole.
proc extract {name} {
    global corners results
    write_db $results/$name.odb
    set ::env(EXTRACT_ODB) $results/$name.odb
    set ::env(EXTRACT_PREFIX) $results/$name
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $results/logs/${name}_extract.log \
        $::env(FLOW_LIB)/eco_extract.tcl >@ stdout 2>@ stderr
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $results/${name}_$corner.spef
    }
    read_constraints_after_estimate
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $results/${name}_$corner.spef
    }
}

# electrical and hold repair
# The timer's repair would resize or move base cells, so the ECO mends its
# own nets by hand. A net over the fanout limit is split by a buffer. A
# new cell that drives a slew or capacitance violation is sized up. Each
# endpoint of the new logic gets a delay cell while its hold slack at the
# fast corner is under the flow's hold margin.
proc violating_pins {file} {
    set pins {}
    set limit ""
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> name]} {
            set limit $name
        } elseif {[string match "*VIOLATED*" $line]} {
            if {$limit eq ""} {
                error "$file: a violation outside any limit's section"
            }
            lappend pins [list $limit [lindex $line 0]]
        }
    }
    close $channel
    return $pins
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Violations by limit, counted from the timer's report
proc electrical_violations {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set counts {slew 0 capacitance 0 fanout 0}
    foreach entry [violating_pins $file] {
        dict incr counts [lindex $entry 0]
    }
    return [dict values $counts]
}

proc eco_repair {round file new endpoints} {
    global max_fanout hold_margin
    set added {}
    set resized {}
    set split [dict create]
    foreach entry [violating_pins $file] {
        lassign $entry limit name
        set slash [string last / $name]
        set inst [eco_find_inst [string range $name 0 [expr {$slash - 1}]]]
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        if {$limit eq "fanout"} {
            if {[dict exists $split $net]} continue
            dict set split $net 1
            lappend added [eco_split_fanout $net $new $max_fanout eco_sat_fanout_${round}_[dict size $split]]
            continue
        }
        set driver [[driver_iterm $net] getInst]
        if {![dict exists $new $driver] || $driver in $resized} {
            puts "round $round: $limit at $name is left, its driver [$driver getName] is a base cell or sized already"
            continue
        }
        set stronger [eco_stronger [[$driver getMaster] getName]]
        if {$stronger eq ""} {
            puts "round $round: $limit at $name is left, [$driver getName] has no larger size"
            continue
        }
        $driver swapMaster [[ord::get_db] findMaster $stronger]
        lappend resized $driver
    }
    set delays 0
    foreach iterm $endpoints {
        set slack [eco_slack $iterm min]
        if {$slack >= $hold_margin} continue
        puts "round $round: hold slack [format %.3f $slack] at [eco_pin_name $iterm]"
        lappend added [eco_insert_before [$iterm getNet] [list $iterm] sg13g2_dlygate4sd3_1 eco_sat_hold_${round}_[incr delays]]
    }
    return [list $added $resized]
}

# Endpoints of the new logic: the new flops, the read register's data input
# and the scan inputs of the flops that now follow a new flop
set endpoints [list $read_input]
foreach name $registers {
    set flop [eco_find_inst $name]
    lappend endpoints [$flop findITerm D] [$flop findITerm SCD]
}
foreach flop $chain_next {
    lappend endpoints [$flop findITerm SCD]
}

# repair rounds
# Each round extracts the routed block as sign-off does, mends what is
# missed, legalises the new cells with every other cell locked and routes
# only their nets again, at most three times.
set summary [open $stage_reports/eco_summary.txt w]
puts $summary [format "%-7s %10s %10s %10s %8s %8s %8s %8s" round setup_wns hold_wns eco_hold slew cap fanout added]
set max_rounds 3
for {set round 1} {1} {incr round} {
    extract 6_1_eco_round$round
    set file $stage_reports/electrical_round$round.txt
    set counts [electrical_violations $file]
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set eco_hold 1e30
    foreach iterm $endpoints {
        set eco_hold [expr {min($eco_hold, [eco_slack $iterm min])}]
    }
    set new [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $base [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            dict set new $inst 1
        }
    }
    puts $summary [format "%-7d %10.3f %10.3f %10.3f %8d %8d %8d %8d" $round $setup $hold $eco_hold {*}$counts [dict size $new]]
    flush $summary
    if {([tcl::mathop::+ {*}$counts] == 0 && $eco_hold >= $hold_margin) || $round > $max_rounds} break

    remove_fillers
    global_route -start_incremental
    lassign [eco_repair $round $file $new $endpoints] added resized
    puts "round $round: [llength $added] cells added, [llength $resized] new cells sized up"
    if {![llength $added] && ![llength $resized]} {
        global_route -end_incremental
        filler_placement $fill_cells
        global_connect
        break
    }
    eco_legalise [concat $added $resized]
    set nets [eco_nets_of [concat $added $resized]]
    foreach net $nets {
        dict set rerouted [$net getName] 1
    }
    set violations [route_nets $nets $stage_reports]
}

# results
check_placement -verbose
if {![design_is_routed]} {
    write_db $results/6_final_failed.odb
    error "the design has unrouted nets"
}
set antennas [check_antennas -report_file $stage_reports/antennas.txt]

# Every base cell must stand where it stood, with its master.
set moved 0
set resized 0
set removed 0
dict for {name place} $base {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![string match sg13g2_fill_* [[lindex $place 0] getName]]} {
            incr removed
        }
        continue
    }
    lassign $place master location orient
    if {[string match sg13g2_fill_* [$master getName]]} continue
    if {[$inst getMaster] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $base [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        incr added
    }
}
puts $summary "cells added: $added"
puts $summary "base cells moved: $moved"
puts $summary "base cells resized: $resized"
puts $summary "base cells removed: $removed"
puts $summary "nets routed again: [dict size $rerouted]"
puts $summary "router DRC violations: $violations"
puts $summary "antenna violations: $antennas"
close $summary

global_connect
write_db $results/6_final.odb.tmp
foreach obstruction [$block getObstructions] {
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

# timing on the final wires
extract 6_final
file delete $results/6_final.odb
file rename $results/6_final.odb.tmp $results/6_final.odb
set stage_reports $reports/6_final
file mkdir $stage_reports
source $::env(FLOW_LIB)/stage_reports.tcl
