# Extraction of the routed block, as sign-off makes it

# Sign-off extracts once with the platform's rules, then takes the
# capacitance 12% up for maximum RC and 12% down for minimum RC and leaves
# the resistance nominal.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# The database holds the via resistances of the platform's setRC.tcl, a
# tenth of the kit's for Via1 to Via4. Extraction takes the kit's values from
# the technology LEF instead, as sign-off does.
proc use_kit_via_resistances {} {
    global platform_dir
    set channel [open $platform_dir/lef/sg13g2_tech.lef]
    set layer ""
    set type ""
    set cuts 0
    foreach line [split [read $channel] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            LAYER {
                set layer [lindex $words 1]
                set type ""
            }
            TYPE {
                set type [lindex $words 1]
            }
            END - VIA {
                set type ""
            }
            RESISTANCE {
                if {$type eq "CUT" && [string is double -strict [lindex $words 1]]} {
                    [[ord::get_db_tech] findLayer $layer] setResistance [lindex $words 1]
                    incr cuts
                }
            }
        }
    }
    close $channel
    if {!$cuts} {
        error "no cut layer resistance in the technology LEF"
    }
    return $cuts
}

# One corner's parasitics, written to a SPEF
proc extract_corner {corner spef} {
    global platform_dir capacitance_scale
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    set scale [dict get $capacitance_scale $corner]
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    file delete $spef
    write_spef $spef

    # adjust_rc scales from the last factor set in the session, not from the
    # extraction. Without this, a fast SPEF written after the slow one came
    # out at 0.88 / 1.12 of the nominal capacitance.
    adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
    # write_spef only reports an empty extraction, as on a database without
    # detailed routes, so the file itself is checked.
    if {![file exists $spef] || [file size $spef] == 0} {
        error "no parasitics were written to $spef"
    }
    return $scale
}
