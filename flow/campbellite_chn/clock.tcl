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
# clock net here and given buffers of their own once the tree stands.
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

# Delay buffers
# The tree builder's latency balancing takes each clock gate's own branch
# for shorter than it is, and puts chains of delay buffers ahead of the
# gates, which makes gated registers late by 0.4 to 0.8 ns. The chains are
# taken out, and the gates are balanced below from measured arrivals.
set removed_delay_buffers 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {$iterm eq [$inst findITerm X]} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed_delay_buffers
}
puts "delay buffers removed from the clock tree: $removed_delay_buffers"


set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

# Macro outlines, for the checks below that a wire need not cross an SRAM
# row.
set macro_boxes {}
foreach inst [block_macros] {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc behind_macro {x0 y0 x1 y1} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {min($x0, $x1) < $right && max($x0, $x1) > $left && min($y0, $y1) < $bottom && max($y0, $y1) > $top} {
            return 1
        }
    }
    return 0
}

proc on_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            return 1
        }
    }
    return 0
}

# Tree buffers behind an SRAM row
# The tree builder leaves some buffers and clock gates on a macro, and
# legalisation can then move them to the far side of an SRAM row from every
# load, where no signal layer crosses the row upright. Such a driver goes to
# the middle of its loads first, where legalisation finds it a row on their
# side. A moved driver can leave its own driver behind the row in turn, so
# the search repeats until nothing moves.
for {set pass 0} {$pass < 5} {incr pass} {
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set x_sum 0
        set y_sum 0
        set count 0
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set driver_x $x
                set driver_y $y
            } else {
                incr x_sum $x
                incr y_sum $y
                incr count
            }
        }
        if {$driver eq "" || !$count} continue
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]] && [$driver findITerm GCLK] eq "NULL"} continue
        set x [expr {$x_sum / $count}]
        set y [expr {$y_sum / $count}]
        if {[on_macro $x $y]} continue
        if {![on_macro $driver_x $driver_y] && ![behind_macro $driver_x $driver_y $x $y]} continue
        $driver setLocation $x $y
        incr moved
    }
    puts "clock buffers moved back to their loads: $moved"
    if {!$moved} break
}

# Clock nets across an SRAM row
# A net whose loads lie on both sides of an SRAM row cannot be mended by
# moving its driver. Its loads behind the row get a buffer of their own in
# the nearest gap of the row (the core edge, the channel between two banks
# or the row's end), so that each part of the net turns round the row inside
# its own bounding box.
set core [$block getCoreArea]
proc row_gaps {bottom top} {
    global core macro_boxes dbu
    set covered {}
    foreach box $macro_boxes {
        lassign $box left low right high
        if {$low < $top && $high > $bottom} {
            lappend covered [list $left $right]
        }
    }
    set gaps {}
    set x [$core xMin]
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span left right
        if {$left - $x >= 10 * $dbu} {
            lappend gaps [expr {($x + $left) / 2}]
        }
        set x [expr {max($x, $right)}]
    }
    if {[$core xMax] - $x >= 10 * $dbu} {
        lappend gaps [expr {$x + 10 * $dbu}]
    }
    return $gaps
}

proc split_clock_nets {} {
    global block macro_boxes buffer_master split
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
        set far {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            lassign [[$iterm getInst] getLocation] x y
            if {[behind_macro $driver_x $driver_y $x $y]} {
                lappend far $iterm
            }
        }
        if {![llength $far]} continue

        # the row between the driver and the first far load, and its nearest gap
        lassign [[[lindex $far 0] getInst] getLocation] x y
        set bottom [expr {min($driver_y, $y)}]
        set top [expr {max($driver_y, $y)}]
        set row_low $top
        set row_high $bottom
        foreach box $macro_boxes {
            lassign $box left low right high
            if {$low > $bottom && $high < $top && $left < max($driver_x, $x) && $right > min($driver_x, $x)} {
                set row_low [expr {min($row_low, $low)}]
                set row_high [expr {max($row_high, $high)}]
            }
        }
        set best ""
        foreach gap [row_gaps $row_low $row_high] {
            set cost [expr {abs($gap - $driver_x) + abs($gap - $x)}]
            if {$best eq "" || $cost < $best_cost} {
                set best $gap
                set best_cost $cost
            }
        }
        if {$best eq ""} continue

        set buffer [odb::dbInst_create $block $buffer_master clkbuf_gap_$split]
        set branch [odb::dbNet_create $block clknet_gap_$split]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $branch
        }
        $buffer setLocation $best [expr {($row_low + $row_high) / 2}]
        $buffer setPlacementStatus PLACED
        incr split
    }
}

set split 0
split_clock_nets
puts "clock nets split at a gap of an SRAM row: $split"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets of the ungated clk tree, found from the port through the tree's
# buffers, with the arrival at each net's driver
proc buffer_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

proc tree_nets {} {
    global clock_net
    set candidates {}
    set pending [list $clock_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach buffer [buffer_loads $net] {
            set output [[$buffer findITerm X] getNet]
            if {$output eq "NULL"} continue
            lappend pending $output
            set arrival [get_property [get_pins [$buffer getName]/X] arrival_max_rise]
            if {$arrival ne ""} {
                lappend candidates [list $output $arrival]
            }
        }
    }
    return $candidates
}

# Clock gates
# Each gate's registers are brought to the mean arrival of the ungated
# registers. An early gate gets a chain of small buffers at its clock pin,
# one for each step of buffer delay that it is early. A late gate is fed
# from an earlier tree net within reach, chosen as for the SRAMs below.
# The errors are measured again after each pass, and chains are lengthened
# or shortened by what is left.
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
            if {[behind_macro $net_x $net_y $gate_x $gate_y]} continue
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
set target [mean_clock_arrival clk]
set candidates [tree_nets]

# SRAM clock buffers
# Each SRAM gets a buffer at its clock pin, just outside the halo, on the
# tree net whose arrival plus that buffer's delay comes closest to the mean
# register arrival. Distance counts as wire delay, and a net at the fanout
# limit or behind an SRAM row is passed over.
set buffer_delay 0.15
foreach pin $sram_clock_pins {
    set inst [$pin getInst]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_cost inf
    set box [$inst getBBox]
    set gap [expr {round(($macro_halo + 2) * $dbu)}]
    set y [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $gap : [$box yMax] + $gap}]
    foreach candidate $candidates {
        lassign $candidate net arrival
        if {[llength [$net getITerms]] >= 9} continue
        set net_box [$net getTermBBox]
        set net_x [expr {([$net_box xMin] + [$net_box xMax]) / 2}]
        set net_y [expr {([$net_box yMin] + [$net_box yMax]) / 2}]
        if {[behind_macro $net_x $net_y $pin_x $y]} continue
        set distance [expr {(abs($net_x - $pin_x) + abs($net_y - $y)) / double($dbu)}]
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
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s/A_CLK: buffer on %s, arrival %.3f ns against a mean of %.3f, %.0f um away" \
        [$inst getName] [$best getName] $best_arrival $target $best_distance]
}

# Nets that the moves above took across a row are split once more.
split_clock_nets
puts "clock nets split at a gap of an SRAM row: $split"
