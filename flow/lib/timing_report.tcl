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

set summary [open $reports/timing_groups.txt w]
puts $summary [format "%-12s %10s %10s %10s" group endpoints wns_ns tns_ns]
foreach group [list sram_read {*}[dict keys $register_groups] port_in port_out] {
    report_checks -path_delay max -path_group $group -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $reports/timing_$group.txt
    report_checks -path_delay max -path_group $group -format end \
        -group_path_count 100000 -endpoint_path_count 1 -digits 4 > $reports/timing_${group}_endpoints.txt
    set count 0
    set worst inf
    set total 0.0
    set channel [open $reports/timing_${group}_endpoints.txt]
    foreach line [split [read $channel] "\n"] {
        if {![regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(\s+\(\w+\))?\s*$} $line -> required actual slack]} continue
        incr count
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + min(0.0, $slack)}]
    }
    close $channel
    puts $summary [format "%-12s %10d %10.3f %10.3f" $group $count $worst $total]
}
close $summary

report_worst_slack -max -digits 3 > $reports/timing_summary.txt
report_wns -digits 3 >> $reports/timing_summary.txt
report_tns -digits 3 >> $reports/timing_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/timing_summary.txt
