# The test-clock muxes fed from core_clk's port chain
#
# In shift every register runs on core_clk, and the output budgets of shift.sdc count
# the whole clock latency from the core_clk port. The tree builder balanced the muxes'
# A1 inputs against core_clk's registers, so in the eleventh pass core_clk reached them
# through its whole tree: from the port down the central gap to the tree's root in the
# south channel, then through the tree and its delay buffers, 4.3 to 4.6 ns at the
# slow corner by placement estimate, before the trees behind the muxes. spi_miso and
# the 21 htx outputs missed their shift budgets by up to 1.275 ns
# (runs/isb_core-signoff-11.rst); at the tree stage chain 3 ends on an lrx register,
# whose scan_out missed by as much.
#
# A1 is used in shift only (test_mode is 0 in func), and the scan chains change trees
# through lockup latches on the launching register's clock (scan_chains.tcl), which
# hold each bit for half of the 40 ns shift period. So the three A1 inputs are fed
# here from the buffer of core_clk's port chain that stands in the north channel: a
# buffer beside it, then chains of sg13g2_buf_16 repeaters at most 330 um apart, east
# along the north channel to the east column, where the SPI mux stands, and on south
# along the column's edge to the hclk mux, and west along the channel and south along
# the west column's edge to the lrx mux. The branches that fed A1 before lose that
# pin, and the buffers that fed nothing else are removed.
#
# Made as the edits of an ECO round (eco_edit.tcl); the new cells are placed near their
# points, and the round legalizes them. In a timing-only session (scripts/shift_whatif.tcl)
# the same edits run on a routed database, and the nets in shift_feed_nets get
# placement estimates.
set feed_block [ord::get_db_block]
set feed_dbu [$feed_block getDbUnitsPerMicron]
set feed_spacing 330.0

# the bank rows and the east column, from the banks
set feed_rows {}
set feed_east ""
set feed_west ""
foreach inst [$feed_block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    dict set feed_rows [$box yMin] [$box yMax]
    set feed_east [expr {$feed_east eq "" ? [$box xMax] : max($feed_east, [$box xMax])}]
    set feed_west [expr {$feed_west eq "" ? [$box xMin] : min($feed_west, [$box xMin])}]
}
set feed_bottoms [lsort -integer [dict keys $feed_rows]]
if {[llength $feed_bottoms] != 4} {
    error "shift_feed: [llength $feed_bottoms] bank rows found, 4 expected"
}
set north_bottom [dict get $feed_rows [lindex $feed_bottoms 2]]
set north_top [lindex $feed_bottoms 3]

proc feed_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the port chain's buffer in the north channel: core_clk's port drives a chain of
# single-load buffers down the central gap
set net [[$feed_block findBTerm core_clk] getNet]
set feed_tap ""
for {set depth 0} {$depth < 12} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    lassign [$inst getLocation] x y
    if {$y >= $north_bottom && $y < $north_top} {
        set feed_tap $inst
        break
    }
    set net [[$inst findITerm X] getNet]
}
if {$feed_tap eq ""} {
    error "shift_feed: core_clk's port chain has no buffer in the north channel"
}
lassign [$feed_tap getLocation] tap_x tap_y
set tap_x [expr {$tap_x / double($feed_dbu)}]
set tap_y [expr {$tap_y / double($feed_dbu)}]
puts [format "shift_feed: tapped after %s (%s) at %.1f %.1f" [$feed_tap getName] \
    [[$feed_tap getMaster] getName] $tap_x $tap_y]

set shift_feed_nets {}
set feed_count 0
# a buffer at (x, y) um whose input is on net; returns its output net
proc feed_buffer {net master x y} {
    upvar #0 feed_block block feed_dbu dbu feed_count count shift_feed_nets nets
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] shift_feed_$count]
    set out [odb::dbNet_create $block shift_feed_net_$count]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr count
    lappend nets $out
    return $out
}

# repeaters along a path of corners from (x0, y0), at most feed_spacing apart; the last
# stands within feed_spacing of the path's end
proc feed_path {net x0 y0 corners} {
    upvar #0 feed_spacing spacing
    set points [list [list $x0 $y0]]
    set length 0.0
    foreach corner $corners {
        lassign [lindex $points end] px py
        lassign $corner cx cy
        set length [expr {$length + abs($cx - $px) + abs($cy - $py)}]
        lappend points $corner
    }
    set stages [expr {int(ceil($length / $spacing)) - 1}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / ($stages + 1)}]
        # walk the path to the point at that length
        set walked 0.0
        for {set k 1} {$k < [llength $points]} {incr k} {
            lassign [lindex $points [expr {$k - 1}]] ax ay
            lassign [lindex $points $k] bx by
            set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
            if {$walked + $leg >= $along} break
            set walked [expr {$walked + $leg}]
        }
        set part [expr {$leg > 0 ? ($along - $walked) / $leg : 0.0}]
        set net [feed_buffer $net sg13g2_buf_16 [expr {$ax + ($bx - $ax) * $part}] \
            [expr {$ay + ($by - $ay) * $part}]]
    }
    return $net
}

# A1 to a new net. The buffers that then feed nothing are removed, with the antenna
# diodes on their nets, as the chain starts' are (chain_starts.tcl), and the net above
# them loses its wires, so that the round routes it again.
proc feed_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]
            && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
proc feed_connect {mux_name net} {
    upvar #0 feed_block block shift_feed_nets nets
    set mux [$block findInst $mux_name]
    if {$mux eq "NULL"} {
        error "shift_feed: no $mux_name"
    }
    set pin [$mux findITerm A1]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    set removed {}
    while {$old ne "NULL" && [feed_loads $old] == 0} {
        set driver [feed_driver $old]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set upstream [[$driver findITerm A] getNet]
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        set wire [$old getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        odb::dbNet_destroy $old
        set old $upstream
    }
    if {$old ne "NULL"} {
        lappend nets $old
        if {[llength $removed]} {
            set wire [$old getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    puts "shift_feed: $mux_name A1 moved to [$net getName]; removed [llength $removed] buffers that fed it alone: $removed"
}

proc feed_location {name} {
    upvar #0 feed_block block feed_dbu dbu
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "shift_feed: no $name"
    }
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
lassign [feed_location u_clk_rst.u_spi_clk_mux.u_mux] spi_x spi_y
lassign [feed_location u_clk_rst.u_hclk_mux.u_mux] hclk_x hclk_y
lassign [feed_location u_clk_rst.u_lrx_clk_mux.u_mux] lrx_x lrx_y
set east_x [expr {$feed_east / double($feed_dbu) + 30.0}]
set west_x [expr {$feed_west / double($feed_dbu) - 30.0}]
if {$spi_x < $east_x - 30.0 || $hclk_x < $east_x - 30.0 || $lrx_x > $west_x + 30.0} {
    error "shift_feed: the SPI and hclk muxes are expected in the east column, the lrx mux in the west"
}

# the tap, a buf_8 beside the port chain's buffer
set start_x [expr {$tap_x + 10.0}]
set tap_net [feed_buffer [[$feed_tap findITerm X] getNet] sg13g2_buf_8 $start_x $tap_y]
# east along the channel to the SPI mux
set net [feed_path $tap_net $start_x $tap_y [list [list $east_x $tap_y]]]
set corner_net [feed_buffer $net sg13g2_buf_16 $east_x $tap_y]
feed_connect u_clk_rst.u_spi_clk_mux.u_mux $corner_net
# on south along the east column's edge to the hclk mux
set net [feed_path $corner_net $east_x $tap_y [list [list $east_x $hclk_y] [list $hclk_x $hclk_y]]]
feed_connect u_clk_rst.u_hclk_mux.u_mux $net
# west along the channel and south along the west column's edge to the lrx mux
set net [feed_path $tap_net $start_x $tap_y [list [list $west_x $tap_y] [list $west_x $lrx_y] [list $lrx_x $lrx_y]]]
feed_connect u_clk_rst.u_lrx_clk_mux.u_mux $net

puts "shift_feed: $feed_count buffers, [llength $shift_feed_nets] nets new or changed"
# In an ECO round (eco_last.tcl reads its extraction into spef) pins moved between
# annotated nets, so every net is estimated and the extraction read over the estimates
# again, as for the chain starts (EST-0104 at the round's next inserted buffer
# otherwise). The round routes every net whose pins changed, and the net above removed
# buffers has lost its wires.
if {[info exists ::spef]} {
    estimate_parasitics -placement
    dict for {scene file} $::spef {
        read_spef -corner $scene $file
    }
}
