# Setup, hold and clock-to-output of a port, read off its worst timed path

# The two clocks are asynchronous, which every path search would repeat.
suppress_msg 1010

# Uncertainty must be zero in the session. An input's setup is the period
# less the slack and the arrival at the port, and its hold the arrival less
# the slack, which holds only for single-cycle paths on the rising edge, as
# every port path of the block is. Clock-to-output is the arrival at the
# output. Paths from an unclocked port, such as a reset, are skipped.
proc port_figure {check args} {
    set worst ""
    foreach end [find_timing_paths {*}$args] {
        set launch [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        if {$launch eq "NULL" || $capture eq "NULL"} continue
        set points [get_property $end points]
        set start [get_property [lindex $points 0] arrival]
        set arrival [get_property [lindex $points end] arrival]
        set slack [get_property $end slack]
        switch $check {
            setup { set value [expr {[get_property $capture period] - $slack - $start}] }
            hold { set value [expr {$start - $slack}] }
            default { set value $arrival }
        }
        set clock [get_full_name [expr {$check in {setup hold} ? $capture : $launch}]]
        set earliest [expr {$check eq "clock_to_output_min"}]
        if {$worst eq "" || ($earliest ? $value < [lindex $worst 1] : $value > [lindex $worst 1])} {
            set worst [list $clock $value]
        }
    }
    return $worst
}
