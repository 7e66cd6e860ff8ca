# Settings and helpers shared by the hand-off views and the clock-tree report
source $::env(FLOW_LIB)/common.tcl

set views $::env(VIEWS)
file mkdir $views

# The flow times slow and fast. The hand-off adds the typical corner, with
# the cells and SRAMs at 1.2 V and 25 C.
set view_corners [dict merge $corners {typ {typ_1p20V_25C typ_1p20V_25C}}]

# The corner that a view file is for, from its name (campbellite_chn_slow_1p08V_125C.lib)
proc view_corner {file} {
    global design view_corners
    set stem [file rootname [file tail $file]]
    dict for {corner corner_views} $view_corners {
        if {$stem eq "${design}_[lindex $corner_views 0]"} {
            return $corner
        }
    }
    error "$file names none of the corners [dict keys $view_corners]"
}

proc spef_file {corner} {
    global views design view_corners
    return $views/${design}_[lindex [dict get $view_corners $corner] 0].spef
}

# One corner alone in the session, named as in the view_corners table
proc read_corner {corner} {
    global platform_dir sram_dir macro_masters view_corners
    if {![dict exists $view_corners $corner]} {
        error "unknown corner $corner, the corners are [dict keys $view_corners]"
    }
    lassign [dict get $view_corners $corner] cell_view macro_view
    define_corners $corner
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
    foreach master $macro_masters {
        read_liberty $sram_dir/lib/${master}_$macro_view.lib
    }
}

# PARASITICS is extracted, and each corner then reads its own SPEF. Before
# detailed routing it can be the word estimate, and the wires are then
# estimated from global routing or, where the database holds none, from
# placement. Every report then says so.
proc read_parasitics {corners} {
    global platform_dir
    if {$::env(PARASITICS) ne "estimate"} {
        foreach corner $corners {
            set spef [spef_file $corner]
            if {![file exists $spef]} {
                error "no parasitics at $spef"
            }
            read_spef -corner $corner $spef
        }
        return "extracted"
    }
    source $platform_dir/setRC.tcl
    if {![catch {estimate_parasitics -global_routing}]} {
        return "estimated from global routing"
    }
    estimate_parasitics -placement
    return "estimated from placement"
}

# The committed constraints of one mode on the built tree, with propagated
# clocks and the port budgets counted from the mean arrival. Lines that match
# a pattern in skip are left out, in a run-time copy beside the database.
proc read_mode_constraints {mode {skip {}}} {
    global results
    set ::clock_tree_built 1
    set sdc [set ::sdc_$mode]
    if {![llength $skip]} {
        read_constraints $sdc
        return
    }
    set channel [open $sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set dropped 0
    foreach line $lines {
        set drop 0
        foreach pattern $skip {
            if {[string match $pattern [string trim $line]]} {
                set drop 1
            }
        }
        if {$drop} {
            incr dropped
        } else {
            lappend kept $line
        }
    }
    if {!$dropped} {
        error "$sdc has no line that matches $skip"
    }
    set copy $results/[file tail [file rootname $sdc]].[pid].sdc
    set channel [open $copy w]
    puts $channel [join $kept "\n"]
    close $channel
    read_constraints $copy
    file delete $copy
}
