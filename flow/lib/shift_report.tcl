# Scan shift timing of the final layout at both corners
source $::env(FLOW_LIB)/common.tcl

read_db $results/6_final.odb
read_corner_views
set ::clock_tree_built 1
read_constraints $sdc_shift
foreach corner [dict keys $corners] {
    read_spef -corner $corner $results/6_final_$corner.spef
}

set summary [open $reports/6_final/shift_timing.txt w]
puts $summary [format "%-8s %-6s %10s %10s" corner check wns_ns tns_ns]
foreach corner [dict keys $corners] {
    foreach {check delay} {setup max hold min} {
        report_checks -path_delay $delay -scenes $corner -group_path_count 5 -format full_clock_expanded \
            -digits 3 > $reports/6_final/shift_${check}_$corner.txt
        set file $reports/6_final/shift_${check}_${corner}_endpoints.txt
        report_checks -path_delay $delay -scenes $corner -format end -group_path_count 100000 \
            -endpoint_path_count 1 -digits 4 > $file
        set worst inf
        set total 0.0
        set channel [open $file]
        foreach line [split [read $channel] "\n"] {
            if {![regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(\s+\(\w+\))?\s*$} $line -> required actual slack]} continue
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + min(0.0, $slack)}]
        }
        close $channel
        puts $summary [format "%-8s %-6s %10.3f %10.3f" $corner $check $worst $total]
    }
}
close $summary
