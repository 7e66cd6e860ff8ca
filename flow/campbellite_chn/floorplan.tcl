# Campbellite-CHN floorplan: L outline, macros, pins and power grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# outline and rows
lassign $die_area die_x0 die_y0 die_x1 die_y1
initialize_floorplan -site $site -die_area $die_area -core_area [list \
    [expr {$die_x0 + $core_margin}] [expr {$die_y0 + $core_margin}] \
    [expr {$die_x1 - $core_margin}] [expr {$die_y1 - $core_margin}]]

# Tracks follow the cells' grid (0.48 um sites, 3.78 um rows of nine
# 0.42 um tracks) rather than the kit's stock offsets.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal [join $signal_layers -]

# notch keep-out
# Rows end at the notch, a hard placement blockage keeps cells out, and an
# obstruction on every metal and via layer keeps the router and grid out.
# A row whose top rail would reach into the notch is cut back as well, and
# one site short of it, since the cells' wells reach 0.24 um past their
# outline.
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] + $rail_width * $dbu / 2 <= $notch_y0 * $dbu || [$box xMax] <= $notch_x0 * $dbu} continue
    set site_master [$row getSite]
    lassign [$row getOrigin] row_x row_y
    set count [expr {int(($notch_x0 * $dbu - $row_x) / [$site_master getWidth]) - 1}]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$count > 0} {
        odb::dbRow_create $block $name $site_master $row_x $row_y $orient HORIZONTAL $count $spacing
    }
}
create_blockage -region $notch
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    odb::dbObstruction_create $block $layer \
        [expr {round($notch_x0 * $dbu)}] [expr {round($notch_y0 * $dbu)}] \
        [expr {round($notch_x1 * $dbu)}] [expr {round($notch_y1 * $dbu)}]
}

# macros
# Each SRAM is found by its master and matched to the plan by the name of
# its wrapper instance.
foreach inst [block_macros] {
    set name [$inst getName]
    set matches {}
    foreach {wrapper orientation location} $macro_places {
        if {[regexp "(^|\\.)$wrapper\\." $name]} {
            lappend matches $wrapper $orientation $location
        }
    }
    if {[llength $matches] != 3} {
        error "macro $name matches [expr {[llength $matches] / 3}] entries of the macro table"
    }
    lassign $matches wrapper orientation location
    # place_macro checks a turned macro against the core with its unturned
    # size, so the columns are placed through the database.
    if {$orientation in {R90 R270 MXR90 MYR90}} {
        lassign $location x y
        $inst setOrient $orientation
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
    } else {
        place_macro -macro_name $name -location $location -orientation $orientation -exact
    }
    lappend placed $wrapper
}
foreach {wrapper orientation location} $macro_places {
    if {$wrapper ni $placed} {
        error "no macro found for $wrapper"
    }
}

# halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# pins
# Ports of a group are spread evenly over the group's span, in name order,
# on the layer's own tracks. Notch pins end on the notch's edge from below.
set pitch_of {Metal2 0.48 Metal3 0.42 Metal4 0.48}
foreach {edge patterns layer span} $pin_groups {
    set ports {}
    foreach pattern $patterns {
        set names {}
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
        lappend ports {*}[lsort -dictionary $names]
    }
    lassign $span start end
    set step [expr {($end - $start) / max(1, [llength $ports] - 1)}]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    set pitch [dict get $pitch_of $layer]
    set index 0
    foreach port $ports {
        set along [expr {round(($start + $index * $step) / $pitch) * $pitch}]
        switch $edge {
            notch {
                set location [list $along [expr {$notch_y0 - $pin_length / 2}]]
                set size [list $width $pin_length]
            }
            south {
                set location [list $along [expr {$die_y0 + $pin_length / 2}]]
                set size [list $width $pin_length]
            }
            west {
                set location [list [expr {$die_x0 + $pin_length / 2}] $along]
                set size [list $pin_length $width]
            }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
        incr index
    }
}

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# power grid
# Cell rails on Metal1 are tied to TopMetal1 straps, which are also the
# block's supply pins. TopMetal2 belongs to the chip and stays empty.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# The SRAMs' supply pins are Metal4 stripes across the macro's short side
# (VDD! near the signal pins, VDDARRAY! away from them, VSS! throughout, and
# four VDD! stripes in the middle that cross the whole macro). A macro in a
# row gets its own Metal5 straps over each supply zone as placed, tied down
# to Metal4 and up to TopMetal1. The mirrored macros have the zones the other
# way up.
# A column keeps Metal5 free for the signals that cross it. The core's
# TopMetal1 straps are tied straight down to its stripes, and the column is
# placed so that a VDD strap lies over its VDDARRAY! zone and a VSS strap
# beside it. VDD! is then fed through the four stripes that cross it.
foreach inst [block_macros] {
    set name [$inst getName]
    set pattern "^[string map {. \\.} $name]\$"
    define_pdn_grid -macro -name $name -instances $pattern -halo 0 -voltage_domains CORE
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        add_pdn_connect -grid $name -layers {Metal4 TopMetal1}
        continue
    }
    set macro_y0 [expr {[[$inst getBBox] yMin] / double($dbu)}]
    foreach zone {VDD! VDDARRAY!} {
        set low inf
        set high -inf
        foreach shape [[$inst findITerm $zone] getGeometries] {
            set box [lindex $shape 1]
            set low [expr {min($low, [$box yMin] / double($dbu))}]
            set high [expr {max($high, [$box yMax] / double($dbu))}]
        }
        set count [expr {int(($high - $low) / $macro_strap_pitch)}]
        set offset [expr {$low - $macro_y0 + (($high - $low) - ($count - 1) * $macro_strap_pitch - 3 * $macro_strap_width) / 2}]
        set offset [expr {round($offset * 100) / 100.0}]
        add_pdn_stripe -grid $name -layer Metal5 -width $macro_strap_width -spacing $macro_strap_width \
            -pitch $macro_strap_pitch -offset $offset -number_of_straps $count -starts_with POWER
    }
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

pdngen
