# Scan chains ordered by clock leaf
# Placement stitches each chain along a serpentine, so most shift links
# join flops on different leaf nets of the tree. In attempt H1 no link
# within one leaf net needed a hold cell, and 620 of the 3,119 links across
# leaf nets took 626. Once the tree stands, each chain keeps its flops but
# takes them leaf by leaf, each leaf's flops together where the serpentine
# first reaches that leaf. A synchroniser's two stages stay together.

# The flop whose SCD the net reaches, through the buffers that placement
# repair put on the link
proc scan_next {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $inst
            }
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match scan_out_buffer_* [$inst getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return ""
}

# The instance that drives a flop's D, seen through buffers
proc d_source {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Buffers left driving nothing once the links are stitched again
proc remove_unloaded_buffers {} {
    set removed 0
    while {1} {
        set unloaded {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL" || [llength [$output getBTerms]]} continue
            if {[llength [$output getITerms]] == 1} {
                lappend unloaded $inst
            }
        }
        if {![llength $unloaded]} {
            return $removed
        }
        foreach inst $unloaded {
            set output [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
}

set block [ord::get_db_block]
set chain 0
set leaf_changes_before 0
set leaf_changes_after 0
set traced 0
while {[set scan_in_buffer [$block findInst scan_in_buffer_$chain]] ne "NULL"} {
    set scan_out_buffer [$block findInst scan_out_buffer_$chain]
    set members {}
    set net [[$scan_in_buffer findITerm X] getNet]
    while {[set inst [scan_next $net]] ne ""} {
        lappend members $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {$scan_out_buffer eq "NULL" || [llength $members] < 2} {
        error "scan chain $chain could not be traced"
    }
    incr traced [llength $members]

    # A flop whose D comes from the flop before it in the chain, through
    # buffers or not, stays behind it, which keeps every synchroniser pair
    # together.
    set units {}
    set previous ""
    foreach inst $members {
        if {$previous ne "" && [d_source $inst] eq $previous} {
            lset units end [list {*}[lindex $units end] $inst]
        } else {
            lappend units [list $inst]
        }
        set previous $inst
    }

    # leaf order of first appearance, then a stable sort of the units
    set rank [dict create]
    set keyed {}
    set index 0
    set last_leaf ""
    foreach unit $units {
        set leaf [[[lindex $unit 0] findITerm CLK] getNet]
        if {![dict exists $rank $leaf]} {
            dict set rank $leaf [dict size $rank]
        }
        lappend keyed [list [dict get $rank $leaf] $index $unit]
        incr index
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered {*}[lindex $entry 2]
    }
    if {[llength $ordered] != [llength $members]} {
        error "scan chain $chain: [llength $ordered] flops ordered of [llength $members]"
    }

    foreach list [list $members $ordered] counter {leaf_changes_before leaf_changes_after} {
        set last_leaf ""
        foreach inst $list {
            set leaf [[$inst findITerm CLK] getNet]
            if {$last_leaf ne "" && $leaf ne $last_leaf} {
                incr $counter
            }
            set last_leaf $leaf
        }
    }

    # restitch
    set previous [[$scan_in_buffer findITerm X] getNet]
    foreach inst $ordered {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set output [$scan_out_buffer findITerm A]
    $output disconnect
    $output connect $previous
    set report_line($chain) "chain $chain: [llength $ordered] flops, first [[lindex $ordered 0] getName], last [[lindex $ordered end] getName]"
    incr chain
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
if {!$chain || $traced != $scan_flops} {
    error "$traced scan flops traced in $chain chains, of $scan_flops"
}
puts "shift links across leaf nets: $leaf_changes_before before ordering, $leaf_changes_after after"
puts "buffers left without load removed: [remove_unloaded_buffers]"

set file [open $reports/scan_chains.txt w]
foreach index [lsort -integer [array names report_line]] {
    puts $file $report_line($index)
}
close $file
