# clk arrivals at the register and SRAM clock pins at slow, midway between
# early and late as our clock-tree script takes them: a 50 ps histogram and
# the 20 earliest and latest pins with their nets. ODB and SPEF name an ECO
# round's database and its slow extraction; the defaults are the final ones.
source $::env(FLOW_LIB)/view_common.tcl
if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
} else {
    read_db $results/6_final.odb
}
read_corner slow
if {[info exists ::env(SPEF)]} {
    read_spef -corner slow $::env(SPEF)
} else {
    read_parasitics slow
}
read_mode_constraints func

set rows {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    lappend rows [list $arrival [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
}
if {![llength $rows]} {
    error "no clk register pins"
}
set rows [lsort -real -index 0 $rows]
set arrivals [lmap row $rows {lindex $row 0}]
puts [format "count %d min %.3f max %.3f spread %.3f mean %.3f" [llength $arrivals] [lindex $arrivals 0] \
    [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]

# histogram
set bins [dict create]
foreach arrival $arrivals {
    dict incr bins [expr {int(floor($arrival / 0.05))}]
}
foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "from %.2f ns: %d" [expr {$bin * 0.05}] [dict get $bins $bin]]
}

puts "earliest:"
foreach row [lrange $rows 0 19] {
    puts [format "%.3f %s %s" {*}$row]
}
puts "latest:"
foreach row [lrange $rows end-19 end] {
    puts [format "%.3f %s %s" {*}$row]
}
