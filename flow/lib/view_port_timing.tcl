# Port timing of the flat block at one corner, as its Liberty view should give it
source $::env(BLOCK_DIR)/setup.tcl

set views $::env(VIEWS)
set table $::env(PORT_TIMING)
file delete $table

# The table is named after its corner's cell view, as the views are. The
# corners are those of the views, which add typical to the flow's two.
set view_corners [dict merge $corners {typ {typ_1p20V_25C typ_1p20V_25C}}]
set corner ""
dict for {name corner_views} $view_corners {
    if {[file rootname [file tail $table]] eq "${design}_[lindex $corner_views 0]"} {
        set corner $name
        lassign $corner_views cell_view macro_view
    }
}
if {$corner eq ""} {
    error "$table names none of the corners [dict keys $view_corners]"
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_$macro_view.lib
}
read_verilog $views/$design.v
link_design $design
set spef $views/${design}_$cell_view.spef
read_spef $spef

# Drivers without parasitics are allowed only where they drive nothing, as
# the tree builder's dummy loads do.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "no count of unannotated drivers in the annotation report"
}
foreach line [split $annotation "\n"] {
    if {![string match " *" $line]} continue
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        error "$name drives a load and has no parasitics in $spef"
    }
}

# functional constraints
# The Liberty view is written without the input drivers, so they are left
# out here too. The output load and the cell derates go into the table's
# first line, since the view's clock-to-output is compared at that load
# and takes the chip's derate.
set ::clock_tree_built 1
set channel [open $sdc_func]
set kept {}
set load ""
set derates {}
foreach line [split [read $channel] "\n"] {
    regexp {^set_load\s+([0-9.]+)} $line -> load
    if {[regexp {^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay} $line -> side value]} {
        dict set derates $side $value
    }
    if {![string match "set_driving_cell*" $line]} {
        lappend kept $line
    }
}
close $channel
if {$load eq "" || [dict size $derates] != 2} {
    error "$sdc_func sets no output load or no early and late cell derate"
}
set copy [file rootname $table].sdc
set channel [open $copy w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $copy
file delete $copy

# Uncertainty is left out, as in the view. The port budgets stay, since
# a delay with a reference pin cannot be replaced, and the arrival at the
# port is taken off again below. The resets have no budget and are left out.
set_clock_uncertainty 0.0 [all_clocks]

source $::env(FLOW_LIB)/port_figure.tcl

set channel [open $table.part w]
puts $channel "# corner $corner, load $load pF, derate [dict get $derates early] [dict get $derates late], parasitics [file tail $spef]"
puts $channel [format "%-20s %-8s %-19s %-5s %9s" port clock check edge ns]
set rows 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} continue
    foreach edge {rise fall} {
        if {[get_property $port direction] eq "input"} {
            set figures [list setup [port_figure setup -${edge}_from $port -path_delay max] \
                hold [port_figure hold -${edge}_from $port -path_delay min]]
        } else {
            set figures [list clock_to_output [port_figure clock_to_output -${edge}_to $port -path_delay max] \
                clock_to_output_min [port_figure clock_to_output_min -${edge}_to $port -path_delay min]]
        }
        foreach {check figure} $figures {
            if {![llength $figure]} continue
            puts $channel [format "%-20s %-8s %-19s %-5s %9.4f" $name [lindex $figure 0] $check $edge [lindex $figure 1]]
            incr rows
        }
    }
}
close $channel
if {!$rows} {
    error "no port has a timed path"
}
file rename -force $table.part $table
puts "port timing $table at $corner: $rows figures"
