# Liberty timing model of the block at one corner
source $::env(FLOW_LIB)/view_common.tcl

# The file is named after the corner's cell view (slow_1p08V_125C and so on).
set liberty $::env(LIBERTY)
set library [file rootname [file tail $liberty]]
set corner ""
dict for {name corner_views} $view_corners {
    if {$library eq "${design}_[lindex $corner_views 0]"} {
        set corner $name
    }
}
if {$corner eq ""} {
    error "$liberty names none of the corners [dict keys $view_corners]"
}

read_db $results/6_final.odb
read_corner $corner
set parasitics [read_parasitics]

# The chip puts its own driver on each input. The model is written without
# ours, because write_timing_model would add the buf_2 into every input arc.
read_mode_constraints func {set_driving_cell*}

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
regsub {comment\s*:\s*""} $text "comment : \"$design at $corner, parasitics $parasitics\"" text
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
file delete $liberty.part
puts "timing model $liberty at $corner, parasitics $parasitics"
