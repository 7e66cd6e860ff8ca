# Hold cells of the final database, each traced forward to the pins that
# its chain feeds and back to the chain's driver, with the worst hold path
# through it at each corner
source $::env(FLOW_LIB)/common.tcl

set build $::env(RESULTS)
read_db $build/6_final.odb
read_corner_views
proc read_all_spef {} {
    global build
    read_spef -corner slow $build/views/campbellite_chn_slow_1p08V_125C.spef
    read_spef -corner fast $build/views/campbellite_chn_fast_1p32V_m40C.spef
}
read_all_spef
read_constraints_with_tree
read_all_spef

proc is_hold {inst} {
    string match hold* [$inst getName]
}

proc pin_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return sram
    }
    if {[string match sg13g2_sdf* [$master getName]] || [string match sg13g2_df* [$master getName]]} {
        return register
    }
    return logic
}

# pins fed by the chain from this cell on, hold cells and buffers passed through
proc chain_loads {inst} {
    set loads {}
    set net [[$inst findITerm X] getNet]
    foreach bterm [$net getBTerms] {
        lappend loads "port:[$bterm getName]"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold $load] || [string match sg13g2_buf_* [[$load getMaster] getName]]} {
            lappend loads {*}[chain_loads $load]
        } else {
            lappend loads "[pin_kind $iterm]:[$load getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $loads
}

# the driver ahead of the chain, and the chain length up to this cell
proc chain_driver {inst} {
    set depth 1
    while 1 {
        set net [[$inst findITerm A] getNet]
        set driver ""
        foreach bterm [$net getBTerms] {
            set driver "port:[$bterm getName]"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {[string match port:* $driver]} {
            return [list $driver $depth]
        }
        set previous [$driver getInst]
        if {![is_hold $previous]} {
            return [list "[pin_kind $driver]:[$previous getName]/[[$driver getMTerm] getName]" $depth]
        }
        set inst $previous
        incr depth
    }
}

proc hold_delays {path} {
    set total 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set arrival [get_property $point arrival]
        if {[string match hold*/X $name] && $previous ne ""} {
            set total [expr {$total + $arrival - $previous}]
        }
        set previous [expr {[string match hold*/A $name] ? $arrival : ""}]
    }
    return $total
}

set channel [open $::env(OUTPUT) w]
puts $channel [join {cell master area driver depth loads slow_start slow_end slow_slack slow_hold_delay fast_start fast_end fast_slack fast_hold_delay} "\t"]
foreach inst [[ord::get_db_block] getInsts] {
    if {![is_hold $inst]} continue
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    lassign [chain_driver $inst] driver depth
    set row [list [$inst getName] [$master getName] $area $driver $depth [join [lsort -unique [chain_loads $inst]] ,]]
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -through [get_pins [$inst getName]/X] -path_delay min -scenes $corner] 0]
        if {$path eq ""} {
            lappend row - - - -
            continue
        }
        lappend row [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
            [format %.4f [get_property $path slack]] [format %.4f [hold_delays $path]]
    }
    puts $channel [join $row "\t"]
}
close $channel
