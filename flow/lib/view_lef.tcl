# LEF abstract of the L-shaped block
source $::env(FLOW_LIB)/view_common.tcl

read_db $results/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The stock write_abstract_lef covers the notch with the flow's own notch
# obstructions, or with the bounding box when bloated, so the abstract is
# written here. The chip routes over the block on TopMetal2 only, and reaches
# the supply straps with TopVia2.
set chip_layer TopMetal2

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc rect_text {rect} {
    lassign $rect x0 y0 x1 y1
    return "RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# Rectangles that cover the outline boxes less the window boxes, found in
# vertical slabs and merged where neighbouring slabs agree.
proc cover {outline windows} {
    set xs {}
    foreach rect [concat $outline $windows] {
        lappend xs [lindex $rect 0] [lindex $rect 2]
    }
    set xs [lsort -integer -unique $xs]
    set open {}
    set rects {}
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        set spans {}
        foreach rect $outline {
            lassign $rect left bottom right top
            if {$left <= $x0 && $right >= $x1} {
                lappend spans [list $bottom $top]
            }
        }
        foreach rect $windows {
            lassign $rect left bottom right top
            if {$left > $x0 || $right < $x1} continue
            set remaining {}
            foreach span $spans {
                lassign $span low high
                if {$top <= $low || $bottom >= $high} {
                    lappend remaining $span
                    continue
                }
                if {$bottom > $low} {
                    lappend remaining [list $low $bottom]
                }
                if {$top < $high} {
                    lappend remaining [list $top $high]
                }
            }
            set spans $remaining
        }
        set next {}
        foreach span $spans {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $x0
            }
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} {
                lappend rects [list $start [lindex $span 0] $x0 [lindex $span 1]]
            }
        }
        set open $next
    }
    dict for {span start} $open {
        lappend rects [list $start [lindex $span 0] [lindex $xs end] [lindex $span 1]]
    }
    return [lsort -integer -index 1 [lsort -integer -index 0 $rects]]
}

proc box_rect {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# outline
set die [box_rect [$block getDieArea]]
if {[lindex $die 0] != 0 || [lindex $die 1] != 0} {
    error "the die starts at ([um [lindex $die 0]], [um [lindex $die 1]]), not at the origin"
}
set notch_rect {}
foreach value $notch {
    lappend notch_rect [expr {round($value * $dbu)}]
}
set outline [cover [list $die] [list $notch_rect]]

# antenna areas of the cells and SRAMs, by master and pin
set antenna {}
set lef_files [list $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $macro_masters {
    lappend lef_files $sram_dir/lef/$master.lef
}
foreach file $lef_files {
    set channel [open $file]
    set macro ""
    set pin ""
    foreach line [split [read $channel] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO { set macro [lindex $words 1] }
            PIN { set pin [lindex $words 1] }
            ANTENNAGATEAREA - ANTENNADIFFAREA {
                set key [list $macro $pin [lindex $words 0]]
                set value [lindex $words 1]
                if {![dict exists $antenna $key] || [dict get $antenna $key] < $value} {
                    dict set antenna $key $value
                }
            }
        }
    }
    close $channel
}

# pins
set clock_ports $::env(CLOCK_PORTS)
set pins {}
set windows {}
set missing {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
        set use $type
    } elseif {$name in $clock_ports} {
        set use CLOCK
    } else {
        set use SIGNAL
    }
    set text "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;\n"

    set pin_layer ""
    set ports ""
    foreach bpin [$bterm getBPins] {
        append ports "    PORT\n"
        set layer ""
        foreach box [$bpin getBoxes] {
            set layer_name [[$box getTechLayer] getName]
            if {$layer_name ne $layer} {
                append ports "      LAYER $layer_name ;\n"
                set layer $layer_name
            }
            append ports "        [rect_text [box_rect $box]]\n"
            set spacing [[$box getTechLayer] getSpacing]
            lassign [box_rect $box] x0 y0 x1 y1
            dict lappend windows $layer_name [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
            set pin_layer $layer_name
        }
        append ports "    END\n"
    }
    if {$pin_layer eq ""} {
        lappend missing $name
    }

    # Gate and diffusion area on the port's net inside the block, so that
    # the chip can check the antenna ratio of the wire it adds.
    if {$use ni {POWER GROUND} && [$bterm getNet] ne "NULL"} {
        set gate 0.0
        set diffusion 0.0
        foreach iterm [[$bterm getNet] getITerms] {
            set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
            if {[dict exists $antenna [list {*}$key ANTENNAGATEAREA]]} {
                set gate [expr {$gate + [dict get $antenna [list {*}$key ANTENNAGATEAREA]]}]
            }
            if {[dict exists $antenna [list {*}$key ANTENNADIFFAREA]]} {
                set diffusion [expr {$diffusion + [dict get $antenna [list {*}$key ANTENNADIFFAREA]]}]
            }
        }
        if {$diffusion > 0} {
            append text "    ANTENNADIFFAREA [format %.4f $diffusion] LAYER $pin_layer ;\n"
        }
        if {$gate > 0} {
            append text "    ANTENNAMODEL OXIDE1 ;\n    ANTENNAGATEAREA [format %.4f $gate] LAYER $pin_layer ;\n"
        }
    }
    append text $ports "  END $name\n"
    append pins $text
}
if {[llength $missing]} {
    error "ports without a pin shape: [join $missing {, }]"
}

# Obstructions fill the L on every routing layer below the chip's, less a
# window of one spacing around each pin. Cut layers are left open, as no via
# fits where both metals are obstructed.
set chip_level [[$tech findLayer $chip_layer] getRoutingLevel]
set obstructions ""
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $chip_level} continue
    set layer_windows {}
    if {[dict exists $windows [$layer getName]]} {
        set layer_windows [dict get $windows [$layer getName]]
    }
    append obstructions "    LAYER [$layer getName] ;\n"
    foreach rect [cover $outline $layer_windows] {
        append obstructions "      [rect_text $rect]\n"
    }
}

# The L itself as one polygon on the OVERLAP layer, so that the chip can
# place into the notch. The die's corner at the notch gives way to the
# notch's other three corners.
set corner_index {{0 1} {2 1} {2 3} {0 3}}
set shared -1
foreach k {0 1 2 3} {
    lassign [lindex $corner_index $k] xi yi
    if {[lindex $die $xi] == [lindex $notch_rect $xi] && [lindex $die $yi] == [lindex $notch_rect $yi]} {
        set shared $k
    }
}
if {$shared < 0} {
    error "the notch $notch lies at no corner of the die"
}
set points {}
foreach k {0 1 2 3} {
    set rect $die
    set steps {0}
    if {$k == $shared} {
        set rect $notch_rect
        set steps {1 2 3}
    }
    foreach step $steps {
        lassign [lindex $corner_index [expr {($k - $step) % 4}]] xi yi
        lappend points [um [lindex $rect $xi]] [um [lindex $rect $yi]]
    }
}
append obstructions "    LAYER OVERLAP ;\n      POLYGON [join $points] ;\n"

set channel [open $views/$design.lef w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $channel "MACRO $design"
puts $channel "  CLASS BLOCK ;"
puts $channel "  ORIGIN 0 0 ;"
puts $channel "  FOREIGN $design 0 0 ;"
puts $channel "  SIZE [um [expr {[lindex $die 2] - [lindex $die 0]}]] BY [um [expr {[lindex $die 3] - [lindex $die 1]}]] ;"
puts $channel "  SYMMETRY X Y ;"
puts -nonewline $channel $pins
puts $channel "  OBS"
puts -nonewline $channel $obstructions
puts $channel "  END"
puts $channel "END $design\n\nEND LIBRARY"
close $channel
puts "abstract $views/$design.lef: [llength [$block getBTerms]] pins"
