# Placement stage: global placement, scan chains, repair and legalisation
source $::env(FLOW_LIB)/common.tcl

read_db $results/2_floorplan.odb
read_views
read_constraints $sdc_func
source $platform_dir/setRC.tcl

# port buffers
# buffer_ports leaves out inputs under case analysis, so the test inputs
# get theirs by hand. The scan ports get theirs when they are stitched.
buffer_ports
foreach port {scan_en scan_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -buffer_name ${port}_buffer
}

# global placement
# The chains are stitched after it, so the timing-driven placer sees only
# functional paths and does not pull the flops along scan order.
global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding -timing_driven

# The placer gives a gated clock net little weight, and a clock gate can end
# up behind an SRAM row from every register that it drives. Each gate goes to
# the middle of its registers, and legalisation finds it a row there.
foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set x_sum 0
    set y_sum 0
    set count 0
    foreach load [[$output getNet] getITerms] {
        if {$load eq $output} continue
        lassign [[$load getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
        incr count
    }
    if {$count} {
        $inst setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    }
}
source $::env(FLOW_LIB)/scan_stitch.tcl

# electrical repair and legalisation
# Case analysis holds the test inputs constant, and repair_design leaves
# constant nets alone. They are freed while it runs so that the scan enable
# and the reset bypass get their buffer trees, then the SDC is read again.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
read_constraints $sdc_func

# The fanout repair above can leave slews over the SRAM pins' 0.6 ns limit
# behind its new buffers. A second pass catches them.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# timing at the slow corner with ideal clocks
estimate_parasitics -placement
source $::env(FLOW_LIB)/timing_report.tcl
utl::redirectFileBegin $reports/place_cells.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd

# checks and results
# A database that fails them is kept under another name for study.
if {[catch {
    check_macros
    check_supplies
    check_constrained $reports/check_setup.txt
} message]} {
    write_db $results/3_place_failed.odb
    error $message
}
write_db $results/3_place.odb
