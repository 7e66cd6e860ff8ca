# Clock skew and insertion delay of each clock at each corner

set summary [open $timing_dir/clock_summary.txt w]
puts $summary [format "%-8s %-8s %8s %8s %8s %8s" clock corner min_ns mean_ns max_ns spread_ns]
foreach corner $timing_corners {
    report_clock_skew -setup -scenes $corner -digits 3 > $timing_dir/clock_skew_$corner.txt
    report_clock_skew -hold -scenes $corner -digits 3 >> $timing_dir/clock_skew_$corner.txt
    report_clock_latency -scenes $corner -digits 3 > $timing_dir/clock_latency_$corner.txt

    # The latency report gives the rising edge's range first, for each clock
    # in turn.
    set channel [open $timing_dir/clock_latency_$corner.txt]
    set text [read $channel]
    close $channel
    foreach {-> clock body} [regexp -all -inline {Clock (\S+?)\n(.*?)\n\n} $text] {
        if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+) latency} $body -> low high]} {
            error "no latency for $clock at $corner in $timing_dir/clock_latency_$corner.txt"
        }
        set range($clock,$corner) [list $low $high]
    }
}

set clock_names {}
foreach clock [all_clocks] {
    lappend clock_names [get_name $clock]
}
foreach clock [lsort $clock_names] {
    foreach corner $timing_corners {
        if {![info exists range($clock,$corner)]} {
            error "clock $clock has no latency at $corner"
        }
        lassign $range($clock,$corner) low high
        puts $summary [format "%-8s %-8s %8.3f %8.3f %8.3f %8.3f" $clock $corner $low \
            [mean_clock_arrival $clock $corner] $high [expr {$high - $low}]]
    }
}

# SRAM clock pins, late at the slowest corner and early at the fastest
set late {}
set early {}
foreach inst [block_macros] {
    set pin [get_pins [$inst getName]/A_CLK]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
}
puts $summary [format "SRAM clock pins: late %.3f to %.3f ns, early %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
close $summary

# Clock tree cells: buffers and inverters on clock nets, their area, the
# levels from the clk pin to its deepest register, and the clock group of
# report_power at slow with the default activity
set tree_cells 0
set tree_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? "X" : "Y"}]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    incr tree_cells
    set master [$inst getMaster]
    set tree_area [expr {$tree_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set depth 0
set pending [list [list [[[ord::get_db_block] findBTerm clk] getNet] 0]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net level
    set depth [expr {max($depth, $level)}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                lappend pending [list [$output getNet] [expr {$level + 1}]]
            }
        }
    }
}
utl::teeStringBegin
report_power -corner [lindex $timing_corners 0]
set power_report [utl::teeStringEnd]
if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> tree_power]} {
    error "no clock group in the power report"
}
set summary [open $timing_dir/clock_summary.txt a]
puts $summary [format "clock tree: %d buffers and inverters, %.0f um2, %d cell levels from clk to its deepest sink, %.2f mW at %s with the default activity" \
    $tree_cells $tree_area $depth [expr {$tree_power * 1e3}] [lindex $timing_corners 0]]
close $summary
