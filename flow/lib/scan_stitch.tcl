# Scan chains, stitched by placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The instance or port that drives a pin, seen through buffers.
proc source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [list inst $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {none {}}
}

# The clock port that reaches a clock pin through buffers, inverters and
# clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc q_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    }
    return [$q getNet]
}

# scan enable, behind the port's own buffer
set enable [[$block findBTerm scan_en] getNet]
set loads [$enable getITerms]
if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        set enable [[$buffer findITerm X] getNet]
    }
}

# Flops by clock
# Each scan flop belongs to the clock port that reaches it. Chains are
# numbered through the clocks in the order of scan_chains.
set domains [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_chains $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend domains $clock $inst
    set domain_of($inst) $clock
    [$inst findITerm SCE] connect $enable
}

# Synchroniser pairs
# A first stage takes its D straight from another clock's flop or from an
# asynchronous reset, or has a constant D and an asynchronous reset. Its
# second stage always follows it in the chain, so that no chain ends on a
# first stage and the first stage's output feeds one flop only.
set follower [dict create]
set paired [dict create]
foreach inst [array names domain_of] {
    lassign [source_of [$inst findITerm D]] kind source
    set first 0
    if {$kind eq "inst" && [info exists domain_of($source)] && $domain_of($source) ne $domain_of($inst)} {
        set first 1
    } elseif {$kind eq "port" && $source in $async_inputs} {
        set first 1
    } elseif {$kind eq "inst" && [string match sg13g2_tie* [[$source getMaster] getName]]} {
        lassign [source_of [$inst findITerm RESET_B]] reset_kind reset_source
        set first [expr {$reset_kind eq "port" && $reset_source in $async_inputs}]
    }
    if {!$first} continue
    set next {}
    foreach load [[q_net $inst] getITerms] {
        set other [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [info exists domain_of($other)] && $domain_of($other) eq $domain_of($inst)} {
            lappend next $other
        }
    }
    if {[llength $next] != 1} {
        error "synchroniser [$inst getName] feeds [llength $next] flops of its own clock"
    }
    dict set follower $inst [lindex $next 0]
    dict set paired [lindex $next 0] 1
}

# Chain order
# A clock's flops are laid out in a serpentine over 40 um bands, and the
# order is cut into that clock's chains with lengths within one flop.
set band [expr {40 * $dbu}]
proc serpentine_key {inst} {
    global band
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    return [list $row $along]
}

set chain 0
set chains {}
foreach {clock count} $scan_chains {
    if {![dict exists $domains $clock]} {
        error "no scan flops on $clock"
    }
    set keyed {}
    foreach inst [dict get $domains $clock] {
        lappend keyed [list {*}[serpentine_key $inst] $inst]
    }
    set units {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set inst [lindex $entry 2]
        if {[dict exists $paired $inst]} continue
        if {[dict exists $follower $inst]} {
            lappend units [list $inst [dict get $follower $inst]]
        } else {
            lappend units [list $inst]
        }
    }

    # Cut into chains, taking the next unit that still fits, so that a
    # synchroniser pair is never split across two chains.
    set total [llength [dict get $domains $clock]]
    for {set index 0} {$index < $count} {incr index} {
        set target [expr {$total / $count + ($index < $total % $count)}]
        set members {}
        while {[llength $members] < $target} {
            set need [expr {$target - [llength $members]}]
            set position 0
            foreach unit $units {
                if {[llength $unit] <= $need} break
                incr position
            }
            if {$position == [llength $units]} {
                error "cannot fill scan chain $chain"
            }
            lappend members {*}[lindex $units $position]
            set units [lreplace $units $position $position]
        }
        lappend chains $chain $clock $members
        incr chain
    }
}

# Stitch each chain between its ports. Both ports get a buffer of their
# own, so that no port is driven or loaded by a flop directly.
set buffer_master [$db findMaster sg13g2_buf_2]
foreach {chain clock members} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan ports of chain $chain are missing"
    }

    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm X] connect $previous
    $buffer setLocation [[$scan_in getBBox] xMin] [[$scan_in getBBox] yMin]
    $buffer setPlacementStatus PLACED

    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [q_net $inst]
    }

    # The RTL ties scan_out low. The tie cell goes, the port stays on its net.
    set out_net [$scan_out getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $scan_out connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$out_net getITerms]]} {
        error "scan_out\[$chain\] is driven by more than a tie cell"
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    $buffer setLocation [[$scan_out getBBox] xMin] [[$scan_out getBBox] yMin]
    $buffer setPlacementStatus PLACED

    set report_line($chain) "chain $chain on $clock: [llength $members] flops, first [[lindex $members 0] getName], last [[lindex $members end] getName]"
}

set file [open $reports/scan_chains.txt w]
foreach chain [lsort -integer [array names report_line]] {
    puts $file $report_line($chain)
}
close $file
