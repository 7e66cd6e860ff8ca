# Setup timing by path group, with worst and total negative slack

set sram_outputs {}
foreach inst [block_macros] {
    lappend sram_outputs {*}[get_pins [$inst getName]/A_DOUT*]
}
group_path -name sram_read -through $sram_outputs
foreach {group patterns} $register_groups {
    set registers {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend registers $cell
                break
            }
        }
    }
    if {![llength $registers]} {
        error "no register matches $patterns for path group $group"
    }
    group_path -name $group -to $registers
}
group_path -name port_in -from [all_inputs]
group_path -name port_out -to [all_outputs]

# Stages after the tree set timing_corners and timing_dir, and get a file
# for each corner and a line for hold. Placement has the slow corner only.
if {![info exists timing_corners]} {
    set timing_corners {{}}
}
if {![info exists timing_dir]} {
    set timing_dir $reports
}

proc endpoint_slacks {file} {
    set count 0
    set worst inf
    set total 0.0
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {![regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(\s+\(\w+\))?\s*$} $line -> required actual slack]} continue
        incr count
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + min(0.0, $slack)}]
    }
    close $channel
    return [list $count $worst $total]
}

set summary [open $timing_dir/timing_groups.txt w]
puts $summary [format "%-8s %-12s %10s %10s %10s" corner group endpoints wns_ns tns_ns]
foreach corner $timing_corners {
    set scene {}
    set suffix ""
    set label slow
    if {$corner ne ""} {
        set scene [list -scenes $corner]
        set suffix _$corner
        set label $corner
    }
    foreach group [list sram_read {*}[dict keys $register_groups] port_in port_out] {
        report_checks -path_delay max -path_group $group {*}$scene -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 3 > $timing_dir/timing_$group$suffix.txt
        report_checks -path_delay max -path_group $group {*}$scene -format end \
            -group_path_count 100000 -endpoint_path_count 1 -digits 4 > $timing_dir/timing_${group}${suffix}_endpoints.txt
        lassign [endpoint_slacks $timing_dir/timing_${group}${suffix}_endpoints.txt] count worst total
        puts $summary [format "%-8s %-12s %10d %10.3f %10.3f" $label $group $count $worst $total]
    }
    if {$corner ne ""} {
        foreach {name delay} {setup max hold min} {
            report_checks -path_delay $delay {*}$scene -format end \
                -group_path_count 100000 -endpoint_path_count 1 -digits 4 > $timing_dir/${name}${suffix}_endpoints.txt
            lassign [endpoint_slacks $timing_dir/${name}${suffix}_endpoints.txt] count worst total
            puts $summary [format "%-8s %-12s %10d %10.3f %10.3f" $label $name $count $worst $total]
        }
        report_checks -path_delay min {*}$scene -group_path_count 5 -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 3 > $timing_dir/timing_hold$suffix.txt
    }
}
close $summary

report_worst_slack -max -digits 3 > $timing_dir/timing_summary.txt
report_wns -digits 3 >> $timing_dir/timing_summary.txt
report_tns -digits 3 >> $timing_dir/timing_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_dir/timing_summary.txt

# hold cells
# Hold repair names its cells hold<N>. Each is listed with the worst setup
# slack through it, and those within the hold repair's setup guard are
# counted, since a hold cell there costs setup.
set hold_cells [get_cells -quiet hold*]
set hold_area 0.0
set guarded 0
set channel [open $timing_dir/hold_cells.txt w]
foreach cell $hold_cells {
    set name [get_full_name $cell]
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
    set slack [get_property [get_pins $name/X] slack_max]
    if {$slack < $hold_setup_guard} {
        incr guarded
    }
    puts $channel [format "%-16s %-22s %8.3f" $name [$master getName] $slack]
}
close $channel
set channel [open $timing_dir/hold_summary.txt w]
puts $channel [format "hold cells: %d, area %.1f um2, %d with setup slack under %.2f ns" \
    [llength $hold_cells] $hold_area $guarded $hold_setup_guard]
close $channel
