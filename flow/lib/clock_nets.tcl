# Clock net edits shared by the clock tree, global route and ECO stages

# Masking columns: the turned SRAMs, as {left right top} in database units
proc column_spans {} {
    set columns {}
    foreach inst [block_macros] {
        if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
            set box [$inst getBBox]
            lappend columns [list [$box xMin] [$box xMax] [$box yMax]]
        }
    }
    return $columns
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Clock nets across a column
# The tree builder clusters sinks without regard to the macros. Leaf nets
# with sinks on both sides of a masking column crossed it on Metal5 and
# reached 288 ps of slew at typical, against 150 (run record Macro
# columns). The sinks across a column from their driver get a buffer of
# their own, placed among them. A net whose only load across the column is
# one buffer already has its crossing buffered and is left alone: route-7
# split such nets a second time in the ECO, which put a second buffer
# beside the first and made the sinks behind it up to 0.4 ns late.
# The driver's place must be legal when this runs, or a tree buffer that
# the tree builder left over a column is counted on neither side.
proc split_clock_nets_at_columns {prefix master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set columns [column_spans]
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
            if {[llength $far] == 1 && [is_buffer [[lindex $far 0] getInst]]} break
            set buffer [odb::dbInst_create $block $master ${prefix}_$split]
            set branch [odb::dbNet_create $block clknet_[string range $prefix 7 end]_$split]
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
    return $split
}

# Subtree balancing
# The tree builder balances the tree on placement estimates, which count a
# wire across a masking column as a straight Metal4 wire. Route-7 read the
# registers between the two columns 0.2 to 0.4 ns later than the mean once
# routed, and its spread was 0.800 ns at slow against the plan's 0.5
# (run record Macro columns). This pass reads the arrivals on routed
# parasitics and walks each tree from its root. A buffer whose registers
# are late on average by more than the tolerance is fed from an earlier
# net of the same tree within reach; one whose registers are early gets a
# chain of small buffers at its input. A subtree that is moved is not
# entered further in the same pass. Nets behind a clock gate are only
# reconnected within the gate's own tree, so no register changes gate.

proc clock_pin_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc clock_output_arrival {inst} {
    get_property [get_pins [$inst getName]/X] arrival_max_rise
}

# The loads of a net, one level down: the buffers that it drives, each as
# {buffer output_net}, and the clock pins of everything else
proc net_loads {net} {
    set buffers {}
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend buffers [list $inst $output]
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins $iterm
        }
    }
    list $buffers $pins
}

# One walk down a clock tree from a net, through buffers only, breadth
# first. Returns the nets that buffers drive, each as {net buffer}, and the
# clock pins of everything else that it reaches. Buffers whose names match
# skip are neither entered nor listed.
proc clock_tree_walk {root {skip ""}} {
    set nets {}
    set sinks {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lassign [net_loads $net] buffers pins
        foreach pair $buffers {
            lassign $pair inst output
            if {$skip ne "" && [string match $skip [$inst getName]]} continue
            lappend pending $output
            lappend nets [list $output $inst]
        }
        lappend sinks {*}$pins
    }
    return [list $nets $sinks]
}

proc is_clock_gate {inst} {
    expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}
}

# The register clock pins under a net: clock gates are left out
proc register_sinks_below {net} {
    lmap iterm [lindex [clock_tree_walk $net] 1] {
        if {[is_clock_gate [$iterm getInst]]} continue
        set iterm
    }
}

# Buffer-driven nets below a net, each with its driver's output arrival
proc buffer_nets_below {root {skip ""}} {
    lmap pair [lindex [clock_tree_walk $root $skip] 0] {
        lassign $pair net inst
        list $net [clock_output_arrival $inst]
    }
}

# Roots of the separate trees of a clock: the port's net and each clock
# gate's output net
proc clock_tree_roots {port} {
    set roots [list [[[ord::get_db_block] findBTerm $port] getNet]]
    for {set index 0} {$index < [llength $roots]} {incr index} {
        foreach iterm [lindex [clock_tree_walk [lindex $roots $index]] 1] {
            set inst [$iterm getInst]
            if {[is_clock_gate $inst]} {
                set output [[$inst findITerm GCLK] getNet]
                if {$output ne "NULL"} {
                    lappend roots $output
                }
            }
        }
    }
    return $roots
}

# The candidate net whose arrival, with the wire to (x, y), comes closest to
# the wanted arrival, wire counted once more as a cost. Nets in skip (a
# dict), nets with max_loads loads or more and nets beyond reach (um) are
# passed over. Returns {net distance_um miss_ns}, where miss is how far the
# estimate falls from the wanted arrival, or {} where none qualifies.
# A net across a masking column from the buffer, or one over it, is passed
# over too. Run rep-1 moved buffers onto such nets at global route, and once
# detail-routed the new wires were up to 0.35 ns off the estimate, either
# way, or were split again by the ECO behind one more buffer.
proc nearest_tree_net {candidates x y wanted reach max_loads {skip {}}} {
    set wire_delay_per_um $::clock_wire_delay
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set columns [column_spans]
    set best {}
    set best_cost inf
    foreach candidate $candidates {
        lassign $candidate net arrival
        if {[dict exists $skip $net] || [llength [$net getITerms]] - 1 >= $max_loads} continue
        # An SRAM's own branch net has one load and would pass for a free
        # net, which would hang registers on the early SRAM clock.
        if {[string match clknet_u_* [$net getName]]} continue
        set box [$net getTermBBox]
        set net_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set net_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[across_column $columns $net_x $net_y $x $y]} continue
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
        if {$distance > $reach} continue
        set cost [expr {abs($arrival + $distance * $wire_delay_per_um - $wanted) + $distance * $wire_delay_per_um}]
        if {$cost < $best_cost} {
            set best [list $net $distance [expr {$cost - $distance * $wire_delay_per_um}]]
            set best_cost $cost
        }
    }
    return $best
}

proc across_column {columns ax ay bx by} {
    foreach column $columns {
        lassign $column left right top
        if {$ay > $top || $by > $top} continue
        if {($ax >= $left && $ax <= $right) || ($bx >= $left && $bx <= $right)} {
            return 1
        }
        if {($ax < $left && $bx > $right) || ($ax > $right && $bx < $left)} {
            return 1
        }
    }
    return 0
}

# A place just outside a macro's halo, level with one of its pins, on the
# side where the pin lies. A cell of the given size (um) on the low side is
# put its own width or height further out.
proc beside_macro_pin {iterm width height} {
    global macro_halo
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gap [expr {round(($macro_halo + 2) * $dbu)}]
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $gap - $width : [$box xMax] + $gap}]
    } else {
        set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $gap - $height : [$box yMax] + $gap}]
    }
    list $x $y
}

# A clock buffer ahead of an input pin, placed at the pin's instance. It is
# named clkbuf_KIND_N and drives clknet_KIND_N, N counting up from 0 in each
# session past any name already in the block.
proc insert_clock_buffer {iterm master kind} {
    set block [ord::get_db_block]
    if {![info exists ::clock_buffer_count($kind)]} {
        set ::clock_buffer_count($kind) 0
    }
    while {[$block findInst clkbuf_${kind}_$::clock_buffer_count($kind)] ne "NULL" ||
           [$block findNet clknet_${kind}_$::clock_buffer_count($kind)] ne "NULL"} {
        incr ::clock_buffer_count($kind)
    }
    set index $::clock_buffer_count($kind)
    incr ::clock_buffer_count($kind)
    set buffer [odb::dbInst_create $block $master clkbuf_${kind}_$index]
    set output [odb::dbNet_create $block clknet_${kind}_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm X] connect $output
    $iterm disconnect
    $iterm connect $output
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Clock wire delay at slow per micron, for a connection not yet routed
set ::clock_wire_delay 0.0002

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# One pass over the clock's trees; chain buffers are named after kind, and
# the trees of the gate outputs in skip_roots are left alone.
# Returns the subtrees moved, the chain
# buffers added, the worst subtree error, and the mean, least and latest
# register arrival, as measured before the pass.
proc balance_clock_subtrees {port kind tolerance chain_master_name chain_step reach max_loads {skip_roots {}}} {
    set chain_master [[ord::get_db] findMaster $chain_master_name]
    set roots [clock_tree_roots $port]
    set all {}
    foreach root $roots {
        lappend all {*}[register_sinks_below $root]
    }
    if {![llength $all]} {
        error "no register clock pins under $port"
    }
    set arrivals [lmap iterm $all {clock_pin_arrival $iterm}]
    set target [mean_of $arrivals]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set moved 0
    set chained 0
    set worst 0
    foreach root $roots {
        if {$root in $skip_roots} continue
        set candidates [buffer_nets_below $root]
        set pending [list $root]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach pair [lindex [net_loads $net] 0] {
                lassign $pair inst output
                set sinks [register_sinks_below $output]
                if {![llength $sinks]} continue
                set error [expr {[mean_of [lmap sink $sinks {clock_pin_arrival $sink}]] - $target}]
                set worst [expr {max($worst, abs($error))}]
                if {abs($error) < $tolerance} {
                    lappend pending $output
                    continue
                }
                set input [$inst findITerm A]
                if {$error < 0} {
                    # early: a chain at the buffer's input
                    set steps [expr {int(-$error / $chain_step)}]
                    if {$steps == 0} {
                        lappend pending $output
                        continue
                    }
                    puts [format "clock balance: %s early by %.3f ns, %d chain buffers" [$inst getName] [expr {-$error}] $steps]
                    for {} {$steps > 0} {incr steps -1} {
                        insert_clock_buffer $input $chain_master $kind
                        incr chained
                    }
                    continue
                }
                # late: an earlier net of the same tree within reach, outside
                # this buffer's own subtree, moved to only where the estimate
                # halves the error at least
                set wanted [expr {[clock_pin_arrival $input] - $error}]
                set own [dict create $output 1 [$input getNet] 1]
                foreach below [buffer_nets_below $output] {
                    dict set own [lindex $below 0] 1
                }
                lassign [$inst getLocation] x y
                lassign [nearest_tree_net $candidates $x $y $wanted $reach $max_loads $own] best distance miss
                if {$best eq "" || $miss > abs($error) / 2} {
                    lappend pending $output
                    continue
                }
                puts [format "clock balance: %s late by %.3f ns, moved from %s to %s, %.0f um away" \
                    [$inst getName] $error [[$input getNet] getName] [$best getName] $distance]
                $input disconnect
                $input connect $best
                incr moved
            }
        }
    }
    return [list $moved $chained $worst $target $low $high]
}

# Clock gates
# The balance above moves subtrees only within a gate's own tree, so a
# gate whose registers are all late stays late. Attempt G's first ECO
# round left the 90 registers behind the mask_second gate 0.4 ns after the
# mean at slow, with the gate behind two delay buffers and a leaf net whose
# load the balance had grown. A gate on the ungated tree whose registers
# are late on average is fed from an earlier net of that tree within reach,
# and an early one gets a chain at its clock input. Returns the gates moved,
# the chain buffers added and the output nets of the gates that changed.
proc balance_clock_gates {port kind tolerance chain_master_name chain_step reach max_loads} {
    set chain_master [[ord::get_db] findMaster $chain_master_name]
    set all {}
    foreach root [clock_tree_roots $port] {
        lappend all {*}[register_sinks_below $root]
    }
    set target [mean_of [lmap iterm $all {clock_pin_arrival $iterm}]]
    set root [[[ord::get_db_block] findBTerm $port] getNet]
    set candidates [buffer_nets_below $root]
    set moved 0
    set chained 0
    set changed {}
    foreach iterm [lindex [clock_tree_walk $root] 1] {
        set inst [$iterm getInst]
        if {![is_clock_gate $inst]} continue
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set sinks [register_sinks_below $output]
        if {![llength $sinks]} continue
        set error [expr {[mean_of [lmap sink $sinks {clock_pin_arrival $sink}]] - $target}]
        if {abs($error) < $tolerance} continue
        if {$error < 0} {
            set steps [expr {int(-$error / $chain_step)}]
            if {$steps == 0} continue
            puts [format "clock balance: gate %s early by %.3f ns, %d chain buffers" [$inst getName] [expr {-$error}] $steps]
            for {} {$steps > 0} {incr steps -1} {
                insert_clock_buffer $iterm $chain_master $kind
                incr chained
            }
            lappend changed $output
            continue
        }
        set wanted [expr {[clock_pin_arrival $iterm] - $error}]
        lassign [$inst getLocation] x y
        lassign [nearest_tree_net $candidates $x $y $wanted $reach $max_loads [dict create [$iterm getNet] 1]] best distance miss
        if {$best eq "" || $miss > abs($error) / 2} continue
        puts [format "clock balance: gate %s late by %.3f ns, moved from %s to %s, %.0f um away" \
            [$inst getName] $error [[$iterm getNet] getName] [$best getName] $distance]
        $iterm disconnect
        $iterm connect $best
        incr moved
        lappend changed $output
    }
    return [list $moved $chained $changed]
}
