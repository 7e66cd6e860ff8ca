# clk arrival spread read both ways on one database and one set of SPEFs
source $::env(FLOW_LIB)/common.tcl

set database $::env(DATABASE)
set loaded $::env(LOADED)
set label $::env(LABEL)
read_db $database

# corners
if {$loaded eq "slow"} {
    define_corners slow
    read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach master $macro_masters {
        read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
    }
} else {
    read_corner_views
}

# SDC between two reads of each SPEF, as the ECO and finish.tcl read them
proc read_all_spef {} {
    global loaded
    foreach corner $loaded {
        read_spef -corner $corner $::env(SPEF_[string toupper $corner])
    }
}
read_all_spef
read_constraints_with_tree
read_all_spef

source $::env(FLOW_LIB)/clock_nets.tcl

proc spread_of {pins kind} {
    set values {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        switch $kind {
            late { lappend values $late }
            early { lappend values $early }
            middle { lappend values [expr {($early + $late) / 2}] }
        }
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list [llength $values] $low $high [expr {$high - $low}]
}

# ECO read, tolerance 1e9 so that nothing is moved
lassign [balance_clock_subtrees clk eco_balance 1e9 sg13g2_buf_2 0.13 300 8] moved chained worst target low high
puts [format "RESULT %s eco_read spread %.3f low %.3f high %.3f moved %d chained %d" $label [expr {$high - $low}] $low $high $moved $chained]

# same sinks and all clk sinks, each kind of arrival
set eco_pins {}
foreach root [clock_tree_roots clk] {
    foreach iterm [register_sinks_below $root] {
        lappend eco_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
set all_pins [all_registers -clock clk -clock_pins]
foreach {name pins} [list eco_sinks $eco_pins all_sinks $all_pins] {
    foreach kind {late middle early} {
        lassign [spread_of $pins $kind] count low high spread
        puts [format "RESULT %s %s %s count %d low %.3f high %.3f spread %.3f" $label $name $kind $count $low $high $spread]
    }
}
puts "RESULT $label instances [llength [[ord::get_db_block] getInsts]] nets [llength [[ord::get_db_block] getNets]]"
