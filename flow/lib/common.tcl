# Settings, views and checks shared by the OpenROAD stages

source $::env(BLOCK_DIR)/setup.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set_thread_count $::env(THREADS)

proc read_views {} {
    global platform_dir sram_dir macro_masters slow_corner
    read_liberty $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib
    foreach master $macro_masters {
        read_liberty $sram_dir/lib/${master}_$slow_corner.lib
    }
}

# Any warning while the SDC is read means that a name matched nothing or a
# command was dropped, so the stage stops there.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set text [utl::teeStringEnd]
    set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $text]
    if {[llength $warnings]} {
        error "$sdc: [join $warnings {; }]"
    }
}

proc block_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set macros [block_macros]
    foreach inst $macros {
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            error "macro [$inst getName] is not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro [$inst getName] lies outside the die"
        }
        foreach other $macros {
            if {$other == $inst} continue
            set next [$other getBBox]
            if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                error "macros [$inst getName] and [$other getName] overlap"
            }
        }
    }
}

proc check_supplies {args} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
}

# An endpoint that the timer calls unconstrained still counts as timed
# when a path delay bounds it, as for the first stage of a synchroniser that
# samples an asynchronous input.
proc bounded {name} {
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} {
        set endpoint [get_ports -quiet $name]
    }
    foreach path [find_timing_paths -to $endpoint -path_delay max] {
        if {[$path slack] < 1e20} {
            return 1
        }
    }
    return 0
}

# Unconstrained endpoints, outputs without a delay, unclocked registers
# and inputs with neither a delay nor a place among the asynchronous inputs
# stop the stage.
proc check_constrained {file} {
    global async_inputs
    check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks > $file
    check_setup -verbose -no_input_delay >> $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set problems {}
    set heading ""
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {![string match " *" $line]} {
            set heading $line
            continue
        }
        set name [string trim $line]
        if {[string match "*missing set_input_delay*" $heading] && $name in $async_inputs} continue
        if {[string match "*unconstrained endpoint*" $heading] && [bounded $name]} continue
        lappend problems "$heading $name"
    }
    if {[llength $problems]} {
        error "timing setup is incomplete ([llength $problems] items, see $file): [lindex $problems 0]"
    }
}

# Stages from the clock tree on time the slow and the fast corner together,
# each with the cells and SRAMs at its own voltage and temperature.
proc read_corner_views {} {
    global platform_dir sram_dir macro_masters corners
    define_corners {*}[dict keys $corners]
    dict for {corner views} $corners {
        lassign $views cell_view macro_view
        read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
        foreach master $macro_masters {
            read_liberty -corner $corner $sram_dir/lib/${master}_$macro_view.lib
        }
    }
}

# Constraints on a built tree. The port budgets then count from the mean
# clock arrival at the registers. The scan enable is freed so that the shift
# paths into every SCD pin get hold repair beside the functional ones.
proc read_constraints_with_tree {} {
    global sdc_func
    set ::clock_tree_built 1
    read_constraints $sdc_func
    unset_case_analysis [get_ports scan_en]
}

# The SDC takes the register nearest the mean clock arrival as the reference
# of the port budgets, from the arrivals that it sees when it is read. Read
# before any parasitics, it can pick one that is 0.5 ns late once the wires
# count, so it is read again after each estimate, as sign-off reads it after
# extraction.
proc read_constraints_after_estimate {} {
    read_constraints_with_tree
}

# Detailed route with antenna repair. The router's last count of violations
# is taken from its own log. A diode needs a new route for its net, so each
# round of antenna repair is followed by another detailed route, until none
# is left or the rounds run out.
proc route_with_antenna_repair {stage_reports} {
    global antenna_iterations diode_cell
    set violations [route_once $stage_reports]
    for {set round 0} {$round < $antenna_iterations} {incr round} {
        if {![check_antennas]} break
        repair_antennas $diode_cell
        set violations [route_once $stage_reports]
    }
    return $violations
}

proc route_once {stage_reports} {
    utl::teeStringBegin
    detailed_route -output_drc $stage_reports/drc.rpt -drc_report_iter_step 5 -verbose 1
    set counts [regexp -all -inline {Number of violations = (\d+)} [utl::teeStringEnd]]
    if {![llength $counts]} {
        error "the detailed router reported no count of violations"
    }
    return [lindex $counts end]
}
