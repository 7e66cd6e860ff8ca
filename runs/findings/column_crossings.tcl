# Signal nets that cross a masking column with no buffer of their own:
# the driver on one side, a load on the other, both below the column's top.
# Nets that a crossing buffer drives cross by design and are left out.
read_db $::env(ODB)
set block [ord::get_db_block]

set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}

set count 0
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
    if {$driver eq ""} continue
    set source [$driver getInst]
    if {[[$source getMaster] isBlock] || [string match crossing_* [$source getName]]} continue
    lassign [$source getLocation] driver_x driver_y
    foreach column $columns {
        lassign $column left right bottom top
        if {$driver_y > $top} continue
        set far 0
        foreach iterm $iterms {
            if {$iterm eq $driver || [[[$iterm getInst] getMaster] isBlock]} continue
            lassign [[$iterm getInst] getLocation] x y
            if {$y > $top} continue
            if {($driver_x <= $left && $x >= $right) || ($driver_x >= $right && $x <= $left)} {
                incr far
            }
        }
        if {$far} {
            incr count
            puts [format "%-48s %-28s %-18s at %7.2f %7.2f, %d loads across" [$net getName] [$source getName] \
                [[$source getMaster] getName] [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}] $far]
        }
    }
}
puts "nets across a column without their own buffer: $count"
