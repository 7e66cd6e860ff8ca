# Campbellite-CHN clock tree

# clock wire estimate
set_wire_rc -clock -layer $clock_layer

# The kit's Liberty limits every net to a fanout of 8, and the tree is held
# to it too. Leaf clusters therefore take at most 8 sinks, and the trunk is
# rebuffered every 100 um so that a long branch never drives more.
set_cts_config -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -macro_clustering_size 8 -macro_clustering_max_diameter 200 \
    -distance_between_buffers 100 -branching_point_buffers_distance 100

# SRAM clock pins
# Left to the tree builder, the SRAMs share a tree with the clock gates and
# are clocked up to 0.5 ns after the gather registers that take their read
# data, which costs the read path as much. Their clock pins are taken off the
# clock net here and get a branch of their own once the tree stands.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach inst [block_macros] {
    set pin [$inst findITerm A_CLK]
    if {[$pin getNet] ne $clock_net} {
        error "[$inst getName]/A_CLK is not on the clk port's net"
    }
    $pin disconnect
    lappend sram_clock_pins $pin
}

# Repair after the tree hits ODB-0445 with the default rules on the roots,
# so the tree is built without non-default rules.
clock_tree_synthesis -sink_clustering_enable -apply_ndr none

# Clock nets across a column
# The tree builder clusters sinks without regard to the macros. Leaf nets
# with sinks on both sides of a masking column crossed it on Metal5 and
# reached 288 ps of slew at typical, against 150 (run record Macro
# columns). The sinks across a column from their driver get a buffer of
# their own, placed among them.
set columns {}
foreach inst [block_macros] {
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax] [$box yMax]]
    }
}
set column_master [[ord::get_db] findMaster sg13g2_buf_8]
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
        set buffer [odb::dbInst_create $block $column_master clkbuf_column_$split]
        set branch [odb::dbNet_create $block clknet_column_$split]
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

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock gates
# The tree builder's own latency balancing left the gated groups from 0.22 ns
# before to 0.27 ns after the mean of the ungated registers (measured on the
# placed block of the column floorplan, 2,000 to 2,800 ps at slow), where the
# plan allows 0.5 ns of spread in all. Each gate's registers are therefore
# brought to the ungated mean. An early gate gets a chain of small buffers
# at its clock pin, one for each step of buffer delay that it is early. A
# late gate is fed from an earlier tree net within reach. The errors are
# measured again after each pass, and chains are lengthened or shortened by
# what is left.
proc pin_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc clock_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc gate_error {gate} {
    global register_mean
    set gated [clock_sinks [[$gate findITerm GCLK] getNet]]
    if {![llength $gated]} {
        return 0
    }
    expr {[mean [lmap iterm $gated {pin_arrival $iterm}]] - $register_mean}
}

# the gate's own chain buffer that drives its clock pin, if any
proc chain_buffer {gate} {
    set net [[$gate findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match clkbuf_gate_* [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc add_chain_buffer {gate} {
    global block chain_master chained
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $chain_master clkbuf_gate_$chained]
    set output [odb::dbNet_create $block clknet_gate_$chained]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $clock_pin disconnect
    $clock_pin connect $output
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    incr chained
}

proc remove_chain_buffer {gate buffer} {
    set clock_pin [$gate findITerm CLK]
    set output [$clock_pin getNet]
    set input [[$buffer findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Nets of the ungated tree, with the arrival at each net's driver. A gate's
# own chain can be shortened later, so its nets are left out.
proc tree_nets {} {
    global clock_net
    set candidates {}
    set pending [list $clock_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL" || [string match clkbuf_gate_* [$inst getName]]} continue
            lappend pending $output
            lappend candidates [list $output [get_property [get_pins [$inst getName]/X] arrival_max_rise]]
        }
    }
    return $candidates
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gate_tolerance 0.08
set gate_reach 300
set chain_step 0.13
set chain_master [[ord::get_db] findMaster sg13g2_buf_2]
set wire_delay_per_um 0.0002
set chained 0
set gates {}
foreach iterm [clock_sinks $clock_net] {
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
        lappend gates [$iterm getInst]
    }
}
for {set pass 0} {$pass < 3} {incr pass} {
    set register_arrivals {}
    foreach iterm [clock_sinks $clock_net] {
        if {[[$iterm getInst] findITerm GCLK] eq "NULL"} {
            lappend register_arrivals [pin_arrival $iterm]
        }
    }
    set register_mean [mean $register_arrivals]
    set candidates [tree_nets]
    set added 0
    set removed 0
    set moved 0
    set worst 0
    foreach gate $gates {
        set error [gate_error $gate]
        set worst [expr {max($worst, abs($error))}]
        if {abs($error) < $gate_tolerance} continue
        set steps [expr {round(-$error / $chain_step)}]
        for {} {$steps < 0} {incr steps} {
            set buffer [chain_buffer $gate]
            if {$buffer eq ""} break
            remove_chain_buffer $gate $buffer
            incr removed
        }
        for {} {$steps > 0} {incr steps -1} {
            add_chain_buffer $gate
            incr added
        }
        if {$steps >= 0} continue

        # late, with no chain left to shorten
        set clock_pin [$gate findITerm CLK]
        set wanted [expr {[pin_arrival $clock_pin] - $error}]
        lassign [$gate getLocation] gate_x gate_y
        set best ""
        set best_cost inf
        foreach candidate $candidates {
            lassign $candidate net arrival
            set loads [expr {[llength [$net getITerms]] - 1}]
            if {$net eq [$clock_pin getNet] || $loads >= 6} continue
            set net_box [$net getTermBBox]
            set net_x [expr {([$net_box xMin] + [$net_box xMax]) / 2}]
            set net_y [expr {([$net_box yMin] + [$net_box yMax]) / 2}]
            set distance [expr {(abs($net_x - $gate_x) + abs($net_y - $gate_y)) / double($dbu)}]
            if {$distance > $gate_reach} continue
            set cost [expr {abs($arrival + $distance * $wire_delay_per_um - $wanted) + $distance * $wire_delay_per_um}]
            if {$cost < $best_cost} {
                set best $net
                set best_cost $cost
            }
        }
        if {$best eq ""} continue
        $clock_pin disconnect
        $clock_pin connect $best
        incr moved
    }
    puts [format "clock gates, pass %d: ungated mean %.3f ns, worst gate error %.3f ns, %d chain buffers added, %d removed, %d gates moved" \
        $pass $register_mean $worst $added $removed $moved]
    estimate_parasitics -placement
}

# SRAM branch
# Each SRAM gets a buffer at its clock pin, just outside the halo, on the
# tree net whose arrival plus that buffer's delay and the wire to it comes
# closest to the mean arrival at the gather registers, which take the read
# data. A net at the fanout limit is passed over.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set buffer_delay 0.15

set gather_arrivals {}
foreach register [all_registers -cells] {
    if {![string match u_engine.u_gather.* [get_full_name $register]]} continue
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend gather_arrivals [get_property $pin arrival_max_rise]
        }
    }
}
if {![llength $gather_arrivals]} {
    error "no clock pins found on the gather registers"
}
set target [expr {[tcl::mathop::+ {*}$gather_arrivals] / double([llength $gather_arrivals])}]

set candidates [tree_nets]

foreach pin $sram_clock_pins {
    set inst [$pin getInst]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [$inst getBBox]
    set gap [expr {round(($macro_halo + 2) * $dbu)}]
    set x $pin_x
    set y $pin_y
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $gap : [$box xMax] + $gap}]
    } else {
        set y [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $gap : [$box yMax] + $gap}]
    }
    set best ""
    set best_cost inf
    foreach candidate $candidates {
        lassign $candidate net arrival
        if {[llength [$net getITerms]] >= 9} continue
        set net_box [$net getTermBBox]
        set net_x [expr {([$net_box xMin] + [$net_box xMax]) / 2}]
        set net_y [expr {([$net_box yMin] + [$net_box yMax]) / 2}]
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
        set cost [expr {abs($arrival + $buffer_delay + $distance * $wire_delay_per_um - $target) + $distance * $wire_delay_per_um}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_arrival $arrival
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no clk tree net has room for [$inst getName]"
    }
    regexp {(u_[a-z0-9]+)\.u_macro$} [$inst getName] -> wrapper
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_$wrapper]
    [$buffer findITerm A] connect $best
    set net [odb::dbNet_create $block clknet_$wrapper]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s/A_CLK: buffer on %s, arrival %.3f ns against a gather mean of %.3f, %.0f um away" \
        [$inst getName] [$best getName] $best_arrival $target $best_distance]
}
