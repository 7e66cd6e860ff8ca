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

# turned macros
# The global placer centres a turned macro with its unturned size, which
# takes the pins of a 64x64 column 360 um off. While it runs, each signal pin
# of a turned macro is stood in for by a fixed cell pin at the same place, a
# tie cell for an output and a diode for an input, neither of which times.
set block [ord::get_db_block]
set driver_master [[ord::get_db] findMaster sg13g2_tielo]
set load_master [[ord::get_db] findMaster sg13g2_antennanp]
set stand_ins {}
foreach inst [block_macros] {
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set name stand_in_[llength $stand_ins]
        if {[$iterm isOutputSignal]} {
            set stand_in [odb::dbInst_create $block $driver_master $name]
            set pin [$stand_in findITerm L_LO]
        } else {
            set stand_in [odb::dbInst_create $block $load_master $name]
            set pin [$stand_in findITerm A]
        }
        set box [$iterm getBBox]
        $iterm disconnect
        $pin connect $net
        $stand_in setLocation [$box xMin] [$box yMin]
        $stand_in setPlacementStatus FIRM
        lappend stand_ins [list $stand_in $pin $iterm $net]
    }
}

# anchored registers
# Matching registers are spread over their box in name order and held
# there, as fixed cells, only while the global placer runs. The logic
# between them and their ports is then placed around them, and
# legalisation and repair treat them as any other cell.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set anchored {}
foreach {patterns box} $anchored_registers {
    set members {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend members $inst
                break
            }
        }
    }
    if {![llength $members]} {
        error "anchored registers: no cell matches $patterns"
    }
    lassign $box left bottom right top
    set columns [expr {int(ceil(sqrt([llength $members] * ($right - $left) / double($top - $bottom))))}]
    set rows [expr {int(ceil([llength $members] / double($columns)))}]
    set index 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
        set x [expr {$left + ($index % $columns) * ($right - $left) / double($columns)}]
        set y [expr {$bottom + ($index / $columns) * ($top - $bottom) / double($rows)}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        lappend anchored $inst
        incr index
    }
    puts "anchored registers [join $patterns]: [llength $members] in $columns columns"
}

# global placement
# The chains are stitched after it, so the timing-driven placer sees only
# functional paths and does not pull the flops along scan order.
global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding -timing_driven

foreach inst $anchored {
    $inst setPlacementStatus PLACED
}

foreach entry $stand_ins {
    lassign $entry stand_in pin iterm net
    $pin disconnect
    odb::dbInst_destroy $stand_in
    $iterm connect $net
}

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

# nets across a column
# Only Metal5 crosses a turned macro, and its supply vias leave 43% of the
# tracks there, so the detailed router takes crossing nets round them. A
# crossing net of a masking multiplier came out at 414 fF behind an
# sg13g2_xnor2_1, with 5.3 ns of slew. The loads across a column from their
# driver therefore get a strong buffer of their own, beside the column on
# the driver's side. Timing repair at later stages estimates no detour and
# would take these buffers out again, so it removes no buffers at all. Wide
# nets are left to the buffer trees of repair.
set columns {}
foreach inst [block_macros] {
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
proc pin_point {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [[$iterm getInst] getLocation]
}
set crossing_master [[ord::get_db] findMaster sg13g2_buf_8]
set crossing_gap [expr {round(($macro_halo + 2) * $dbu)}]
set crossings 0
proc buffer_column_crossings {} {
    global block columns crossing_master crossing_gap crossings
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] < 2 || [llength $iterms] > 32} continue
        set driver ""
        foreach iterm $iterms {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [string match crossing_* [[$driver getInst] getName]]} continue
        lassign [pin_point $driver] driver_x driver_y
        foreach column $columns {
            lassign $column left right bottom top
            if {$driver_y > $top} continue
            set far {}
            set y_sum 0
            foreach iterm $iterms {
                if {$iterm eq $driver} continue
                lassign [pin_point $iterm] x y
                if {$y > $top} continue
                if {($driver_x <= $left && $x >= $right) || ($driver_x >= $right && $x <= $left)} {
                    lappend far $iterm
                    incr y_sum $y
                }
            }
            if {![llength $far]} continue
            set buffer [odb::dbInst_create $block $crossing_master crossing_$crossings]
            set branch [odb::dbNet_create $block crossing_net_$crossings]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            foreach iterm $far {
                $iterm disconnect
                $iterm connect $branch
            }
            set x [expr {$driver_x <= $left ? $left - $crossing_gap - [$crossing_master getWidth] : $right + $crossing_gap}]
            set y [expr {min(max($y_sum / [llength $far], $bottom), $top)}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr crossings
            incr added
            break
        }
    }
    return $added
}
puts "nets across a column given a buffer: [buffer_column_crossings]"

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

# Global placement leaves some cells over a column, and legalisation then
# moves them to either side, so their nets cross it unbuffered. Route-9 had
# 11 such nets, one of them an sg13g2_xnor2_1 driving 0.15 pF across the
# column that later failed setup. They are buffered on the legal places.
puts "nets across a column after legalisation given a buffer: [buffer_column_crossings]"
detailed_placement
# No optimize_mirroring: the installed build visits nets of equal wirelength
# in heap-address order, so one input can give two databases (tool fault).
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
