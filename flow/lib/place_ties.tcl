# Placement stage, second session: tie cells merged on the legal placement
source $::env(FLOW_LIB)/common.tcl

read_db $results/3_place.odb

# The floorplan gives every tied pin a tie cell of its own, so that
# placement finds each a place beside its pin. Release 1.1 kept all 5,124
# of them (37,000 um2, 6% of the cell area), 4,384 of them on the flops'
# RESET_B. The tie cells of each kind within a 40 um tile are merged, each
# kept cell driving up to 8 pins, the kit's fanout limit. This runs in a
# session of its own, before any timing: merged in the placement session,
# the next repair_design crashed OpenROAD in dbNetwork::findFlatDbNet.
proc merge_tie_cells {master_name pin_name tile} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        lassign [$inst getLocation] x y
        dict lappend groups [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $x $inst $net]
    }
    set removed 0
    dict for {key members} $groups {
        set keeper ""
        set pins 0
        foreach member [lsort -integer -index 0 $members] {
            lassign $member x inst net
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    lappend loads $iterm
                }
            }
            if {$keeper eq "" || $pins + [llength $loads] > 8} {
                set keeper $net
                set pins [llength $loads]
                continue
            }
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $keeper
            }
            incr pins [llength $loads]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    return $removed
}
set tie_tile [expr {40 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach {master pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    puts "$master cells merged away: [merge_tie_cells $master $pin $tie_tile]"
}

check_placement -verbose
utl::redirectFileBegin $reports/place_cells.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd
write_db $results/3_place.odb
