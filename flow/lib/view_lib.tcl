# Liberty timing model of the block at one corner
source $::env(FLOW_LIB)/view_common.tcl

set liberty $::env(LIBERTY)
set library [file rootname [file tail $liberty]]
set corner [view_corner $liberty]

read_db $results/6_final.odb
read_corner $corner
set parasitics [read_parasitics $corner]

# The chip puts its own driver on each input and its own load on each
# output. The model is written without ours, because write_timing_model
# would add the buf_2 into every input arc and count the 20 fF twice in
# every clock-to-output table.
read_mode_constraints func {set_driving_cell* set_load*}

write_timing_model -library_name $library -cell_name $design $liberty.part

# The model lists the supply ports as signal inputs. They become pg_pins on
# the corner's voltage, so that the chip's timing sees no unconstrained input.
# Its area is the cells' and becomes that of the L.
set channel [open $liberty.part]
set text [read $channel]
close $channel
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu - ($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]
if {[regsub {\n([ \t]*)area[ \t]*:[ \t]*[0-9.eE+-]+[ \t]*;?} $text "\n\\1area : [format %.3f $area];" text] != 1} {
    error "no area in the timing model"
}
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
    error "no nom_voltage in the timing model"
}
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set pattern "\n\\s*pin\\(\"$name\"\\) \\{\[^{}\]*\\}"
    set replacement "\n    pg_pin(\"$name\") {\n      pg_type : primary_[string tolower $type];\n      voltage_name : $name;\n    }"
    if {[regsub $pattern $text $replacement text] != 1} {
        error "supply port $name is not a plain pin of the timing model"
    }
    append supplies "  voltage_map($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
}
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$supplies" text

# setup and hold with the block's derates
# write_timing_model times without the SDC's derates, so its setup and hold
# miss 5% of both the clock insertion delay and the data path. They are
# taken from this session's derated timing instead and written over the
# model's values. Clock-to-output stays nominal, because the chip's own cell
# derate applies to that arc.
source $::env(FLOW_LIB)/port_figure.tcl
set_clock_uncertainty 0.0 [all_clocks]
set replaced 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    set start [string first " pin(\"$name\")" $text]
    if {$start < 0 || [llength [get_clocks -quiet $name]]} continue
    set end [string first "pin(" $text [expr {$start + 5}]]
    if {$end < 0} {
        set end [string length $text]
    }
    set group [string range $text $start [expr {$end - 1}]]
    foreach {type check path_delay} {setup_rising setup max hold_rising hold min} {
        set rise [port_figure $check -rise_from $port -path_delay $path_delay]
        set fall [port_figure $check -fall_from $port -path_delay $path_delay]
        set clock [lindex [concat $rise $fall] 0]
        set pattern [format {(related_pin : "%s";\s*timing_type : %s;\s*rise_constraint\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[^"]*(")} $clock $type]
        set arc [regexp "timing_type : $type;" $group]
        if {![llength $rise] && ![llength $fall]} {
            if {$arc && $name ni $async_inputs} {
                error "the model has a $type arc on $name, which the block does not time"
            }
            continue
        }
        if {![llength $rise] || ![llength $fall]} {
            error "$name has a $check figure for only one edge"
        }
        set values "\\1[format %.5f [lindex $rise 1]]\\2[format %.5f [lindex $fall 1]]\\3"
        if {[regsub $pattern $group $values group] != 1} {
            error "the model has no scalar $type arc on $name to $clock"
        }
        incr replaced
    }
    set text [string replace $text $start [expr {$end - 1}] $group]
}
if {!$replaced} {
    error "no setup or hold arc was replaced"
}

# clock-to-output at the block's own wire load
# write_timing_model indexes an output's tables by the chip's load alone and
# leaves out the block's own wire from the output buffer to the pin. Each
# table is therefore read again at the chip's load plus that wire, and
# extended past its last entry in a straight line.
proc shifted {index values shift} {
    set result {}
    set last [expr {[llength $index] - 2}]
    foreach load $index {
        set x [expr {$load + $shift}]
        for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
        lassign [lrange $index $i [expr {$i + 1}]] x0 x1
        lassign [lrange $values $i [expr {$i + 1}]] y0 y1
        lappend result [format %.5f [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]]
    }
    return $result
}

set table_pattern {(index_1\("[^"]*"\);\s*values\(")([^"]*)(")}
set shifted_tables 0
foreach port [all_outputs] {
    set name [get_full_name $port]
    set start [string first " pin(\"$name\")" $text]
    if {$start < 0} continue
    set end [string first "pin(" $text [expr {$start + 5}]]
    if {$end < 0} {
        set end [string length $text]
    }
    utl::teeStringBegin
    report_net -digits 6 [[[[ord::get_db_block] findBTerm $name] getNet] getName]
    set report [utl::teeStringEnd]
    if {![regexp {Total capacitance:\s*([0-9.eE+-]+)} $report -> wire]} {
        error "no capacitance of the net at output $name"
    }
    set group [string range $text $start [expr {$end - 1}]]
    set tables [regexp -all -inline -indices $table_pattern $group]
    set rebuilt ""
    set position 0
    foreach {whole head numbers tail} $tables {
        regexp {index_1\("([^"]*)"} [string range $group {*}$head] -> index
        set index [split [string map {" " ""} $index] ,]
        set values [split [string range $group {*}$numbers] ,]
        append rebuilt [string range $group $position [expr {[lindex $numbers 0] - 1}]]
        append rebuilt [join [shifted $index $values $wire] ,]
        set position [expr {[lindex $numbers 1] + 1}]
        incr shifted_tables
    }
    append rebuilt [string range $group $position end]
    set text [string replace $text $start [expr {$end - 1}] $rebuilt]
}
if {!$shifted_tables} {
    error "no clock-to-output table was read again"
}
regsub {comment\s*:\s*""} $text "comment : \"$design at $corner, parasitics $parasitics\"" text
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
file delete $liberty.part
puts "timing model $liberty at $corner, parasitics $parasitics"
