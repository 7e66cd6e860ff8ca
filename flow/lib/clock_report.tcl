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
