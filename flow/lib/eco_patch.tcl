# Functional ECO on a routed database: copied cones, scan, clock leaves and placement
package require json

# The database escapes the brackets of a flattened name.
proc eco_db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst [eco_db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

# Inputs read from a port take the net behind the port's own buffer, since
# sign-off wants a buffer between every port and its logic.
proc eco_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name in the database"
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm X] getNet]
        }
    }
    error "port $name has no buffer of its own to read behind"
}

proc eco_tie {name value} {
    set block [ord::get_db_block]
    if {$value} {
        set master sg13g2_tiehi
        set pin L_HI
    } else {
        set master sg13g2_tielo
        set pin L_LO
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm $pin] connect $net
    return [list $inst $net]
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# The net that a pin of a copied cell connects to, and the cells made for it
proc eco_reference {ref tie_name} {
    switch [lindex $ref 0] {
        net {
            return [list [eco_net [lindex $ref 1]] {}]
        }
        pin {
            set iterm [[eco_find_inst [lindex $ref 1]] findITerm [lindex $ref 2]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "pin [lindex $ref 1]/[lindex $ref 2] is missing or unconnected"
            }
            return [list [$iterm getNet] {}]
        }
        port {
            return [list [eco_port_net [lindex $ref 1]] {}]
        }
        const {
            lassign [eco_tie $tie_name [lindex $ref 1]] inst net
            return [list $net $inst]
        }
    }
    error "unknown reference $ref"
}

# Registers come first, as scan flops under their synthesised names, so that
# the cones can read them. Returns the new instances.
proc eco_insert_cones {file} {
    set channel [open $file]
    set patch [json::json2dict [read $channel]]
    close $channel
    set block [ord::get_db_block]
    set created {}

    foreach register [dict get $patch registers] {
        set name [eco_db_name [dict get $register name]]
        if {[$block findInst $name] ne "NULL"} {
            error "register $name is already in the database"
        }
        regsub {^sg13g2_d} [dict get $register master] sg13g2_sd scan_master
        set master [[ord::get_db] findMaster $scan_master]
        if {$master eq "NULL"} {
            error "no scan flop $scan_master"
        }
        lappend created [odb::dbInst_create $block $master $name]
        [[$block findInst $name] findITerm Q] connect [eco_net ${name}_q]
    }

    foreach cell [dict get $patch cells] {
        set master [[ord::get_db] findMaster [dict get $cell master]]
        lappend created [odb::dbInst_create $block $master [dict get $cell name]]
    }

    set ties 0
    foreach entry [concat [dict get $patch registers] [dict get $patch cells]] {
        set inst [$block findInst [eco_db_name [dict get $entry name]]]
        dict for {pin ref} [dict get $entry pins] {
            lassign [eco_reference $ref [dict get $entry name]_tie[incr ties]] net tie
            if {$tie ne ""} {
                lappend created $tie
            }
            [$inst findITerm $pin] connect $net
        }
    }
    return $created
}

# The registers of a patch, by name
proc eco_patch_registers {file} {
    set channel [open $file]
    set patch [json::json2dict [read $channel]]
    close $channel
    set names {}
    foreach register [dict get $patch registers] {
        lappend names [dict get $register name]
    }
    return $names
}

proc eco_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The placed instances on a new cell's nets, clock and supplies aside
proc eco_placed_neighbours {inst placed} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {[dict exists $placed $neighbour]} {
                lappend points [dict get $placed $neighbour]
            }
        }
    }
    return $points
}

# New cells start at the mean place of the placed cells that they connect
# to, and the cone's inner cells follow their neighbours over a few passes.
# Only the new cells are legalised: every other cell is locked meanwhile.
proc eco_place {created passes} {
    set block [ord::get_db_block]
    set placed [dict create]
    set new [dict create]
    foreach inst $created {
        dict set new $inst 1
    }
    foreach inst [$block getInsts] {
        if {[dict exists $new $inst]} continue
        if {[$inst isPlaced]} {
            dict set placed $inst [eco_center $inst]
        }
    }

    set positions [dict create]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set known [dict merge $placed $positions]
        foreach inst $created {
            set points [eco_placed_neighbours $inst $known]
            if {![llength $points]} continue
            set x 0
            set y 0
            foreach point $points {
                lassign $point px py
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
            }
            dict set positions $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
    foreach inst $created {
        if {![dict exists $positions $inst]} {
            error "new cell [$inst getName] connects to no placed cell"
        }
        lassign [dict get $positions $inst] x y
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }

    eco_legalise $created
}

proc eco_legalise {created} {
    set block [ord::get_db_block]
    set new [dict create]
    foreach inst $created {
        dict set new $inst 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $new $inst]} continue
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
            lappend locked [list $inst $status]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
}

# The clock port that reaches a clock pin through buffers and inverters
# only. A clock gate on the way gives no port.
proc eco_ungated_clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The nearest leaf net of an ungated clock with room for one more sink
proc eco_clock_leaf {inst port max_fanout} {
    lassign [eco_center $inst] x y
    set best ""
    set best_distance 1e30
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set sinks 0
        set near 1e30
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr sinks
            set sink [$iterm getInst]
            if {[$sink findITerm SCD] eq "NULL"} continue
            incr registers
            lassign [eco_center $sink] sx sy
            set near [expr {min($near, abs($sx - $x) + abs($sy - $y))}]
        }
        if {!$registers || $sinks >= $max_fanout || $near >= $best_distance} continue
        if {[eco_ungated_clock_port $net] ne $port} continue
        set best $net
        set best_distance $near
    }
    if {$best eq ""} {
        error "no leaf of $port has room near [$inst getName]"
    }
    return $best
}

# The scan-out port that ends a flop's chain, followed through the
# buffers and delay cells that repair put on the shift paths
proc eco_chain_end {inst} {
    set visited [dict create]
    while {1} {
        set queue [list [[$inst findITerm Q] getNet]]
        set next ""
        while {[llength $queue] && $next eq ""} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next $load
                    break
                }
                if {[regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
                    lappend queue [[$load findITerm X] getNet]
                }
            }
        }
        if {$next eq "" || [dict exists $visited $next]} {
            error "the chain through [$inst getName] reaches no scan output"
        }
        dict set visited $next 1
        set inst $next
    }
}

# A new scan flop goes into a chain just ahead of the nearest flop of the
# same ungated clock, so the chain keeps to one clock. Chains in taken are
# passed over, so that two new flops keep the chains within one flop of
# each other.
proc eco_stitch {inst port exclude taken} {
    lassign [eco_center $inst] x y
    set candidates {}
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst || $other in $exclude} continue
        if {[$other findITerm SCD] eq "NULL"} continue
        lassign [eco_center $other] ox oy
        lappend candidates [list $other [expr {abs($ox - $x) + abs($oy - $y)}]]
    }
    foreach candidate [lsort -real -index 1 $candidates] {
        set other [lindex $candidate 0]
        if {[eco_ungated_clock_port [[$other findITerm CLK] getNet]] ne $port} continue
        set chain [eco_chain_end $other]
        if {$chain in $taken} continue
        set next_scd [$other findITerm SCD]
        [$inst findITerm SCD] connect [$next_scd getNet]
        [$inst findITerm SCE] connect [[$other findITerm SCE] getNet]
        $next_scd disconnect
        $next_scd connect [[$inst findITerm Q] getNet]
        return [list $other $chain]
    }
    error "no scan flop of $port for [$inst getName]"
}

# Nets with a pin on any of the given instances
proc eco_nets_of {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets $net 1
        }
    }
    return [dict keys $nets]
}

proc eco_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The worst slack of the paths through a pin, or into an endpoint
proc eco_slack {iterm delay} {
    set pin [get_pins [eco_pin_name $iterm]]
    if {$delay eq "max"} {
        set paths [find_timing_paths -through $pin -path_delay max]
    } else {
        set paths [find_timing_paths -to $pin -path_delay min]
    }
    set worst 1e30
    foreach path $paths {
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
    return $worst
}

# A new inverter, buffer or delay cell between a net and some of its loads,
# placed among those loads
proc eco_insert_before {net loads master name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [eco_center [$iterm getInst]] lx ly
        set x [expr {$x + $lx}]
        set y [expr {$y + $ly}]
        $iterm disconnect
        $iterm connect $output
    }
    $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A net over the fanout limit gets a buffer that takes every new load and,
# while the net is still over, the base loads with the most setup slack.
proc eco_split_fanout {net new max_fanout name} {
    set moved {}
    set base {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[dict exists $new [$iterm getInst]]} {
            lappend moved $iterm
        } else {
            lappend base [list $iterm [eco_slack $iterm max]]
        }
    }
    set kept [llength $base]
    foreach entry [lsort -real -decreasing -index 1 $base] {
        if {$kept + 1 <= $max_fanout} break
        lappend moved [lindex $entry 0]
        incr kept -1
    }
    if {![llength $moved]} {
        error "net [$net getName] is over its fanout with no load to move"
    }
    eco_insert_before $net $moved sg13g2_buf_2 $name
}

# The next size up of a cell, where the library has one
proc eco_stronger {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> family size]} {
        return ""
    }
    foreach next {2 4 8 16} {
        if {$next <= $size} continue
        if {[[ord::get_db] findMaster ${family}_$next] ne "NULL"} {
            return ${family}_$next
        }
    }
    return ""
}
