# Each clock buffer that splits a net at a masking column: its place, the
# arrival at its input at slow on the final extraction, what drives it, and
# where its sinks lie. With STARTS set, the clock path up from each of those
# buffers to the port instead.
source $::env(FLOW_LIB)/view_common.tcl
read_db $results/6_final.odb
read_corner slow
read_parasitics slow
read_mode_constraints func

proc mean_arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

if {[info exists ::env(STARTS)]} {
    foreach start $::env(STARTS) {
        puts "== $start"
        set pin [get_pins $start/A]
        while {1} {
            set net [get_nets -of_objects $pin]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {![llength $driver]} break
            set cell [get_cells -of_objects $driver]
            lassign [[[ord::get_db_block] findInst [get_full_name $cell]] getLocation] x y
            puts [format "  %6.3f at %s, driven by %s (%s), output %6.3f, at %.0f %.0f, fanout %d" \
                [mean_arrival $pin] [get_full_name $pin] [get_full_name $cell] [get_property $cell ref_name] \
                [mean_arrival $driver] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
                [llength [get_pins -of_objects $net -filter "direction == input"]]]
            set pin [get_pins -quiet [get_full_name $cell]/A]
            if {![llength $pin]} {
                set pin [get_pins -quiet [get_full_name $cell]/CLK]
            }
            if {![llength $pin]} break
        }
    }
    exit
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match clkbuf_*column_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set input_net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    lassign [$driver getLocation] driver_x driver_y
    set output [$inst findITerm X]
    set count 0
    set x_sum 0
    set y_sum 0
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x_sum $sink_x
        incr y_sum $sink_y
        incr count
    }
    puts [format "%-22s at %6.1f %6.1f, input %5.3f ns, driven by %s at %6.1f %6.1f, %d sinks about %6.1f %6.1f" \
        [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [mean_arrival [get_pins [$inst getName]/A]] \
        [$driver getName] [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}] $count \
        [expr {$x_sum / $count / 1000.0}] [expr {$y_sum / $count / 1000.0}]]
}
