# Clock arrival at the register and SRAM clock pins, one corner per session
source $::env(FLOW_LIB)/view_common.tcl

set corner $::env(CORNER)
set output $::env(CLOCK_TREE_REPORT)
file delete $output
read_db $results/6_final.odb
read_corner $corner
set parasitics [read_parasitics $corner]
read_mode_constraints func

# Every driver with a load must be annotated. The tree builder's dummy
# loads drive nothing and are skipped.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    error "no count of unannotated drivers in the annotation report"
}
set unannotated {}
foreach line [split $annotation "\n"] {
    if {![string match " *" $line]} continue
    set pin [get_pins -quiet [string trim $line]]
    if {![llength $pin]} {
        set pin [get_ports -quiet [string trim $line]]
    }
    if {![llength $pin]} {
        error "unannotated driver [string trim $line] is not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL" || ![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated [string trim $line]
    }
}
if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers have no parasitics, for example [lindex $unannotated 0]"
}

# The arrival at each pin is taken midway between the early and the late
# one, so the 5% derates cancel, as for the mean arrival of the port budgets.
set channel [open $output.part w]
puts $channel "# parasitics $parasitics"
puts $channel [format "%-8s %-6s %-9s %6s %8s %8s %8s %9s" clock corner sinks count min_ns mean_ns max_ns spread_ns]
set clock_names {}
foreach clock [all_clocks] {
    lappend clock_names [get_name $clock]
}
foreach clock [lsort $clock_names] {
    set arrivals {registers {} macros {} all {}}
    set extremes {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set arrival [expr {($early + $late) / 2}]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set group [expr {$master in $macro_masters ? "macros" : "registers"}]
        dict lappend arrivals $group $arrival
        dict lappend arrivals all $arrival
        lappend extremes [list $arrival [get_full_name $pin]]
    }
    dict for {group values} $arrivals {
        if {![llength $values]} {
            puts $channel [format "%-8s %-6s %-9s %6d %8s %8s %8s %9s" $clock $corner $group 0 - - - -]
            continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $channel [format "%-8s %-6s %-9s %6d %8.3f %8.3f %8.3f %9.3f" $clock $corner $group \
            [llength $values] $low $mean $high [expr {$high - $low}]]
    }
    if {[llength $extremes]} {
        set extremes [lsort -real -index 0 $extremes]
        puts $channel [format "# %s earliest %.3f %s" $clock {*}[lindex $extremes 0]]
        puts $channel [format "# %s latest %.3f %s" $clock {*}[lindex $extremes end]]
    }
}
close $channel
file rename -force $output.part $output
