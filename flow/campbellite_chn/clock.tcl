# Campbellite-CHN clock tree

# clock wire estimate
set_wire_rc -clock -layer $clock_layer

# The kit's Liberty limits every net to a fanout of 8, and the tree is held
# to it too. Leaf clusters therefore take at most 8 sinks, each on a
# sg13g2_buf_4, and the trunk is rebuffered every 300 um. At 100 um the tree
# had 1,868 cells and 16 levels, of which 1,083 were trunk buffers (attempt H).
# No dummy loads are hung on the tree, since the balance below evens out
# the branches.
set_cts_config -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -macro_clustering_size 8 -macro_clustering_max_diameter 200 \
    -distance_between_buffers 300 -branching_point_buffers_distance 300

# SRAM clock pins
# Left to the tree builder, the SRAMs share a tree with the clock gates and
# are clocked up to 0.5 ns after the gather registers that take their read
# data, which costs the read path as much. Their clock pins are taken off the
# clock net here and get a branch of their own once the tree stands.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach inst [block_macros] {
    set pin [$inst findITerm A_CLK]
    if {[$pin getNet] ne $clock_net} {
        error "[$inst getName]/A_CLK is not on the clk port's net"
    }
    $pin disconnect
    lappend sram_clock_pins $pin
}

# Repair after the tree hits ODB-0445 with the default rules on the roots,
# so the tree is built without non-default rules.
clock_tree_synthesis -sink_clustering_enable -apply_ndr none -dont_use_dummy_load \
    -sink_clustering_buffer sg13g2_buf_4

# Root buffer
# The port's sg13g2_buf_2 driver drove the wire to the tree's first buffers
# (0.17 pF) with 0.55 ns of slew and took 0.4 ns of the insertion at slow. A
# sg13g2_buf_16 beside the pin now drives that wire.
set pin_box [[$block findBTerm clk] getBBox]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_root]
set root_net [odb::dbNet_create $block clknet_root]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
[$root_buffer findITerm A] connect $clock_net
[$root_buffer findITerm X] connect $root_net
set core [$block getCoreArea]
$root_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMin] + 2000}]
$root_buffer setPlacementStatus PLACED

# Fanout limit on the tree
# At 300 um between buffers, the tree builder drives the leaf buffers of a
# small tree straight from its root, 16 of them on four nets in attempt H1,
# where the kit allows 8. The loads of such a net are split by position
# into groups of at most 8, each behind a buffer of its own.
set fanout_limit 8
set fanout_master [[ord::get_db] findMaster sg13g2_buf_8]
set fanout_split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
        }
    }
    if {[llength $loads] <= $fanout_limit} continue
    set size [expr {int(ceil([llength $loads] / ceil([llength $loads] / double($fanout_limit))))}]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set buffer [odb::dbInst_create $block $fanout_master clkbuf_fanout_$fanout_split]
        set branch [odb::dbNet_create $block clknet_fanout_$fanout_split]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        set x_sum 0
        set y_sum 0
        foreach load $group {
            lassign $load x y iterm
            $iterm disconnect
            $iterm connect $branch
            incr x_sum $x
            incr y_sum $y
        }
        $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr fanout_split
    }
}
puts "clock buffers added for the fanout limit: $fanout_split"

# Clock nets across a column
# The tree builder leaves some tree buffers over a column, and legalisation
# then puts them on one side of it, so the tree is legalised before the
# nets that cross a column are split (flow/lib/clock_nets.tcl). Route-7
# split them only in the ECO, after the gates were balanced.
detailed_placement
source $::env(FLOW_LIB)/clock_nets.tcl
set split [split_clock_nets_at_columns clkbuf_column sg13g2_buf_8]
puts "clock nets split at a column: $split"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock gates
# The tree builder's own latency balancing left the gated groups from 0.22 ns
# before to 0.27 ns after the mean of the ungated registers (measured on the
# placed block of the column floorplan, 2,000 to 2,800 ps at slow), where the
# plan allows 0.5 ns of spread in all. Each gate's registers are therefore
# brought to the ungated mean. An early gate gets a chain of small buffers
# at its clock pin, one for each step of buffer delay that it is early. A
# late gate is fed from an earlier tree net within reach. The errors are
# measured again after each pass, and chains are lengthened or shortened by
# what is left.
proc gate_error {gate} {
    global register_mean
    set gated [lindex [clock_tree_walk [[$gate findITerm GCLK] getNet]] 1]
    if {![llength $gated]} {
        return 0
    }
    expr {[mean_of [lmap iterm $gated {clock_pin_arrival $iterm}]] - $register_mean}
}

# the gate's own chain buffer that drives its clock pin, if any
proc chain_buffer {gate} {
    set net [[$gate findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match clkbuf_gate_* [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc remove_chain_buffer {gate buffer} {
    set clock_pin [$gate findITerm CLK]
    set output [$clock_pin getNet]
    set input [[$buffer findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

set gate_tolerance 0.08
set gate_reach 300
set chain_step 0.13
set chain_master [[ord::get_db] findMaster sg13g2_buf_2]
set gates {}
foreach iterm [lindex [clock_tree_walk $clock_net] 1] {
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
        lappend gates [$iterm getInst]
    }
}
for {set pass 0} {$pass < 3} {incr pass} {
    set register_arrivals {}
    foreach iterm [lindex [clock_tree_walk $clock_net] 1] {
        if {[[$iterm getInst] findITerm GCLK] eq "NULL"} {
            lappend register_arrivals [clock_pin_arrival $iterm]
        }
    }
    set register_mean [mean_of $register_arrivals]
    # a gate's own chain can be shortened later, so its nets are left out
    set candidates [buffer_nets_below $clock_net clkbuf_gate_*]
    set added 0
    set removed 0
    set moved 0
    set worst 0
    foreach gate $gates {
        set error [gate_error $gate]
        set worst [expr {max($worst, abs($error))}]
        if {abs($error) < $gate_tolerance} continue
        set steps [expr {round(-$error / $chain_step)}]
        for {} {$steps < 0} {incr steps} {
            set buffer [chain_buffer $gate]
            if {$buffer eq ""} break
            remove_chain_buffer $gate $buffer
            incr removed
        }
        for {} {$steps > 0} {incr steps -1} {
            insert_clock_buffer [$gate findITerm CLK] $chain_master gate
            incr added
        }
        if {$steps >= 0} continue

        # late, with no chain left to shorten
        set clock_pin [$gate findITerm CLK]
        set wanted [expr {[clock_pin_arrival $clock_pin] - $error}]
        lassign [$gate getLocation] gate_x gate_y
        lassign [nearest_tree_net $candidates $gate_x $gate_y $wanted $gate_reach 6 [dict create [$clock_pin getNet] 1]] best
        if {$best eq ""} continue
        $clock_pin disconnect
        $clock_pin connect $best
        incr moved
    }
    puts [format "clock gates, pass %d: ungated mean %.3f ns, worst gate error %.3f ns, %d chain buffers added, %d removed, %d gates moved" \
        $pass $register_mean $worst $added $removed $moved]
    estimate_parasitics -placement
}

# SRAM branch
# Each SRAM gets a buffer at its clock pin, just outside the halo, on the
# tree net whose arrival plus that buffer's delay and the wire to it comes
# closest to the wanted arrival. A net at the fanout limit is passed over.
# The SRAM clock is meant to lead the mean arrival at the gather registers,
# which take the read data, by 0.8 ns at slow, and about 0.35 ns at fast,
# where the tree is 0.4 times as long. An SRAM input needs up to 0.85 ns of
# hold at slow (0.99 ns on the 64x64 A_DIN) against a register
# clock-to-output of 0.44 ns, so the lead takes most of the hold delay off
# the SRAM inputs. Writes into the SRAMs keep over 4 ns of setup, and the
# read gains the lead.
set sram_clock_lead 0.8

# Taps are sought within 300 um, the trunk spacing. Attempt H3 took them up
# to 754 um away, high in the tree, and the unbuffered branch wires loaded
# the nets that the registers hang from: the spread ended at 0.513 ns
# against 0.310 in attempt H1, whose taps lay within 410 um.
set sram_reach 300
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set buffer_delay 0.15

set gather_arrivals {}
foreach register [all_registers -cells] {
    if {![string match u_engine.u_gather.* [get_full_name $register]]} continue
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend gather_arrivals [get_property $pin arrival_max_rise]
        }
    }
}
if {![llength $gather_arrivals]} {
    error "no clock pins found on the gather registers"
}
set target [expr {[tcl::mathop::+ {*}$gather_arrivals] / double([llength $gather_arrivals])}]

set candidates [buffer_nets_below $clock_net clkbuf_gate_*]

foreach pin $sram_clock_pins {
    set inst [$pin getInst]
    lassign [beside_macro_pin $pin 0 0] x y
    lassign [nearest_tree_net $candidates $x $y [expr {$target - $sram_clock_lead - $buffer_delay}] $sram_reach 8] best distance miss
    if {$best eq ""} {
        error "no clk tree net has room for [$inst getName]"
    }
    regexp {(u_[a-z0-9]+)\.u_macro$} [$inst getName] -> wrapper
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_$wrapper]
    [$buffer findITerm A] connect $best
    set net [odb::dbNet_create $block clknet_$wrapper]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s/A_CLK: buffer on %s, %.0f um away, estimated %.3f ns from %.3f, the gather mean less the lead" \
        [$inst getName] [$best getName] $distance $miss [expr {$target - $sram_clock_lead}]]
}
