# Buffers that setup repair keeps
# Setup repair may take buffers out, except the buffers that carry a net
# across a masking column (flow/lib/place.tcl) and those beside SRAM inputs
# (flow/lib/eco.tcl). Without removal, the tree stage's repair strung seven
# single-fanout buffers onto one path that later passes could only resize.
# Hold repair runs with the mark cleared: it stops with RSZ-3009 on a net
# whose only load is a kept buffer.
proc keep_placed_buffers {keep} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match crossing_* [$inst getName]] || [string match sram_in_* [$inst getName]]} {
            $inst setDoNotTouch $keep
            incr kept
        }
    }
    return $kept
}

proc repair_setup {margin} {
    puts "buffers kept through setup repair: [keep_placed_buffers 1]"
    repair_timing -setup -setup_margin $margin -verbose
    keep_placed_buffers 0
}
