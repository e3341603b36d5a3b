# hclk spine of the htx DDR cells, built ahead of the clock tree
#
# The 21 DDR cells stand beside their pins along 1.6 mm of the east edge and 0.12 mm
# of the north edge. Each takes hclk from one common point in the middle of the group
# through a branch of its own: a head buffer at the common point, a repeater where the
# branch turns, and a leaf buffer beside the pair, which clocks the rise register
# directly and the fall register through an inverter of its own. Every branch has the
# same vertical and the same horizontal length, so a branch to a pair near the common
# point makes a detour into the logic column. The tree reaches the spine's root as one
# sink: the spine's nets are left out of tree building, and its cells are fixed and
# kept from repair.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set db [ord::get_db]
set spine_buffer [$db findMaster sg13g2_buf_16]
set leaf_buffer [$db findMaster sg13g2_buf_8]
set spine_inverter [$db findMaster sg13g2_inv_2]
set spine_group 7

proc spine_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "htx_spine: net [$net getName] has no driver"
}

proc spine_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box xMax] >= [$die xMax]} {
        return east
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    } elseif {[$box xMin] <= [$die xMin]} {
        return west
    }
    return south
}

proc spine_cell {name master point} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    spine_move $inst $point
    $inst setSourceType NETLIST
    return $inst
}

proc spine_move {inst point} {
    set master [$inst getMaster]
    $inst setLocation [expr {round([lindex $point 0] - [$master getWidth] / 2.0)}] \
        [expr {round([lindex $point 1] - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

proc spine_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# DDR pairs, traced from each port through its buffer and XOR
set pairs {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port ne "htx_clk" && ![string match {htx_data\[*} $port] && ![string match {htx_mark\[*} $port]} continue
    set port_buffer [spine_driver [$bterm getNet]]
    set xor [spine_driver [[$port_buffer findITerm A] getNet]]
    if {![string match sg13g2_xor2_* [[$xor getMaster] getName]]} {
        error "htx_spine: $port is not driven through a buffer from its DDR XOR"
    }
    set rise [spine_driver [[$xor findITerm A] getNet]]
    set fall [spine_driver [[$xor findITerm B] getNet]]
    if {![string match *rise_q* [$rise getName]] || ![string match *fall_q* [$fall getName]]} {
        error "htx_spine: $port has no rise and fall register on its XOR"
    }
    lappend pairs [list $port $bterm $port_buffer $xor $rise $fall]
}
if {[llength $pairs] != 21} {
    error "htx_spine: [llength $pairs] DDR cells, 21 expected"
}
set hclk_net [[[lindex $pairs 0 4] findITerm CLK] getNet]
foreach pair $pairs {
    if {[[[lindex $pair 4] findITerm CLK] getNet] ne $hclk_net} {
        error "htx_spine: rise registers on more than one clock net"
    }
}

# branch ends: each pair's leaf buffer inward of its fall register, and the inverter
# inward of the leaf
set ends {}
set inverter_points {}
foreach pair $pairs {
    set fall [lindex $pair 5]
    set box [$fall getBBox]
    lassign [cell_centre $fall] x y
    set leaf_width [$leaf_buffer getWidth]
    set inverter_width [$spine_inverter getWidth]
    set row [$leaf_buffer getHeight]
    switch [spine_edge [lindex $pair 1]] {
        east {
            set end [list [expr {[$box xMin] - $leaf_width / 2}] $y]
            set inverter_point [list [expr {[$box xMin] - $leaf_width - $inverter_width / 2}] $y]
        }
        west {
            set end [list [expr {[$box xMax] + $leaf_width / 2}] $y]
            set inverter_point [list [expr {[$box xMax] + $leaf_width + $inverter_width / 2}] $y]
        }
        north {
            set end [list $x [expr {[$box yMin] - $row / 2}]]
            set inverter_point [list $x [expr {[$box yMin] - 3 * $row / 2}]]
        }
        south {
            set end [list $x [expr {[$box yMax] + $row / 2}]]
            set inverter_point [list $x [expr {[$box yMax] + 3 * $row / 2}]]
        }
    }
    lappend ends $end
    lappend inverter_points $inverter_point
}

# The common point is the centre of the smallest Manhattan circle around the ends.
set sums {}
set differences {}
foreach end $ends {
    lappend sums [expr {[lindex $end 0] + [lindex $end 1]}]
    lappend differences [expr {[lindex $end 0] - [lindex $end 1]}]
}
set sums [lsort -integer $sums]
set differences [lsort -integer $differences]
set sum_centre [expr {([lindex $sums 0] + [lindex $sums end]) / 2.0}]
set difference_centre [expr {([lindex $differences 0] + [lindex $differences end]) / 2.0}]
set inset [expr {30 * $dbu}]
set centre [list \
    [expr {min(max(($sum_centre + $difference_centre) / 2.0, [$core xMin] + $inset), [$core xMax] - $inset)}] \
    [expr {min(max(($sum_centre - $difference_centre) / 2.0, [$core yMin] + $inset), [$core yMax] - $inset)}]]
set vertical 0
set horizontal 0
foreach end $ends {
    set vertical [expr {max($vertical, abs([lindex $end 1] - [lindex $centre 1]))}]
    set horizontal [expr {max($horizontal, abs([lindex $end 0] - [lindex $centre 0]))}]
}

# Each branch runs this far vertically and horizontally, with room for the heads
# around the common point.
set vertical [expr {$vertical + 30 * $dbu}]
set horizontal [expr {$horizontal + 30 * $dbu}]
puts [format "htx_spine: common point (%.1f, %.1f) um, branches %.1f um vertical and %.1f um horizontal" \
    [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}] \
    [expr {$vertical / double($dbu)}] [expr {$horizontal / double($dbu)}]]

# Turning points keep clear of the banks and the core edge.
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $inset}] [expr {[$box yMin] - $inset}] \
            [expr {[$box xMax] + $inset}] [expr {[$box yMax] + $inset}]]
    }
}

# A branch's vertical run beyond the span of its two ends is split evenly between the
# way out and the way back, and so is its horizontal run, which puts its turn on one of
# four points. Of those that fit, the one that halves the branch best is taken, then
# the one farthest from the turns already taken.
proc spine_turn {from to vertical horizontal taken} {
    upvar core core blocked blocked inset inset dbu dbu
    lassign $from from_x from_y
    lassign $to to_x to_y
    set extra_x [expr {($horizontal - abs($to_x - $from_x)) / 2.0}]
    set extra_y [expr {($vertical - abs($to_y - $from_y)) / 2.0}]
    if {$extra_x < 0 || $extra_y < 0} {
        error "htx_spine: branch from $from to $to is longer than its runs"
    }
    set chosen ""
    foreach x [list [expr {min($from_x, $to_x) - $extra_x}] [expr {max($from_x, $to_x) + $extra_x}]] {
        foreach y [list [expr {min($from_y, $to_y) - $extra_y}] [expr {max($from_y, $to_y) + $extra_y}]] {
            if {$x < [$core xMin] + $inset || $x > [$core xMax] - $inset} continue
            if {$y < [$core yMin] + $inset || $y > [$core yMax] - $inset} continue
            set free 1
            foreach box $blocked {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set free 0
                }
            }
            if {!$free} continue
            set turn [list $x $y]
            set imbalance [expr {round(abs([manhattan $from $turn] - [manhattan $turn $to]) / (20.0 * $dbu))}]
            set room 1e12
            foreach other $taken {
                set room [expr {min($room, [manhattan $turn $other])}]
            }
            if {$chosen eq "" || $imbalance < $chosen_imbalance || ($imbalance == $chosen_imbalance && $room > $chosen_room)} {
                set chosen $turn
                set chosen_imbalance $imbalance
                set chosen_room $room
            }
        }
    }
    if {$chosen eq ""} {
        error "htx_spine: no turning point between $from and $to"
    }
    return $chosen
}

# root and splitters at the common point
set root [spine_cell htx_spine_root $spine_buffer $centre]
set root_net [spine_net htx_spine_root_net]
[$root findITerm A] connect $hclk_net
[$root findITerm X] connect $root_net
set spine_nets [list $root_net]
set splitter_nets {}
set splitters {}
for {set index 0} {$index < (21 + $spine_group - 1) / $spine_group} {incr index} {
    set splitter [spine_cell htx_spine_split_$index $spine_buffer $centre]
    set net [spine_net htx_spine_split_${index}_net]
    [$splitter findITerm A] connect $root_net
    [$splitter findITerm X] connect $net
    lappend splitters $splitter
    lappend spine_nets $net
    lappend splitter_nets $net
}

# branches: head, repeater at the turn, leaf and inverter at the pair
set heads {}
set repeaters {}
set leaves {}
set inverters {}
set turns {}
set index 0
foreach pair $pairs end $ends inverter_point $inverter_points {
    lassign $pair port bterm port_buffer xor rise fall
    set tag [string map {[ _ ] {}} $port]
    set turn [spine_turn $centre $end $vertical $horizontal $turns]
    lappend turns $turn

    set head [spine_cell htx_spine_${tag}_head $spine_buffer $centre]
    set repeater [spine_cell htx_spine_${tag}_repeater $spine_buffer $turn]
    set leaf [spine_cell htx_spine_${tag}_leaf $leaf_buffer $end]
    set inverter [spine_cell htx_spine_${tag}_inverter $spine_inverter $inverter_point]
    set head_net [spine_net htx_spine_${tag}_head_net]
    set repeater_net [spine_net htx_spine_${tag}_repeater_net]
    set leaf_net [spine_net htx_spine_${tag}_leaf_net]
    set fall_net [spine_net htx_spine_${tag}_fall_net]
    [$head findITerm A] connect [lindex $splitter_nets [expr {$index / $spine_group}]]
    [$head findITerm X] connect $head_net
    [$repeater findITerm A] connect $head_net
    [$repeater findITerm X] connect $repeater_net
    [$leaf findITerm A] connect $repeater_net
    [$leaf findITerm X] connect $leaf_net
    [$inverter findITerm A] connect $leaf_net
    [$inverter findITerm Y] connect $fall_net

    set rise_clock [$rise findITerm CLK]
    $rise_clock disconnect
    $rise_clock connect $leaf_net
    set fall_clock [$fall findITerm CLK]
    set old_net [$fall_clock getNet]
    $fall_clock disconnect
    $fall_clock connect $fall_net

    # the shared inverter of the fall registers, once it has none left
    if {[llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy [spine_driver $old_net]
        odb::dbNet_destroy $old_net
    }

    lappend heads $head
    lappend repeaters $repeater
    lappend leaves $leaf
    lappend inverters $inverter
    lappend spine_nets $head_net $repeater_net $leaf_net $fall_net
    incr index
}

# Legal sites, with the padding of the flow's own legalization. The heads settle
# around the common point, so each repeater turns again from where its head and leaf
# stand, and only the repeaters are legalized a second time.
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst [concat $root $splitters $heads $leaves $inverters] {
    $inst setPlacementStatus FIRM
}
set turns {}
foreach head $heads repeater $repeaters leaf $leaves {
    set turn [spine_turn [cell_centre $head] [cell_centre $leaf] $vertical $horizontal $turns]
    lappend turns $turn
    spine_move $repeater $turn
}
detailed_placement

# runs as placed, centre to centre
proc spine_runs {heads repeaters leaves} {
    upvar dbu dbu
    set lengths {}
    set vertical_runs {}
    set horizontal_runs {}
    foreach head $heads repeater $repeaters leaf $leaves {
        set points [list [cell_centre $head] [cell_centre $repeater] [cell_centre $leaf]]
        set run_x 0
        set run_y 0
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            set run_x [expr {$run_x + abs([lindex $to 0] - [lindex $from 0])}]
            set run_y [expr {$run_y + abs([lindex $to 1] - [lindex $from 1])}]
        }
        lappend lengths [expr {($run_x + $run_y) / double($dbu)}]
        lappend vertical_runs [expr {$run_y / double($dbu)}]
        lappend horizontal_runs [expr {$run_x / double($dbu)}]
    }
    set lengths [lsort -real $lengths]
    set vertical_runs [lsort -real $vertical_runs]
    set horizontal_runs [lsort -real $horizontal_runs]
    return [format "%.1f to %.1f um long, %.1f to %.1f um vertical, %.1f to %.1f um horizontal" \
        [lindex $lengths 0] [lindex $lengths end] [lindex $vertical_runs 0] [lindex $vertical_runs end] \
        [lindex $horizontal_runs 0] [lindex $horizontal_runs end]]
}
puts "htx_spine: [expr {4 + 4 * [llength $heads]}] cells, [llength $spine_nets] nets, branches as placed [spine_runs $heads $repeaters $leaves]"

# The router keeps clock nets that drive no register on Metal4 (vertical) and Metal5
# (horizontal), so every branch runs on the same two layers. The block keeps the
# setting for global routing, where it holds for the trunks of the tree as well.
set_routing_layers -clock Metal4-Metal5

# Branches that turn close to one end carry most of their wire on one long net and
# come out slower, so each faster branch turns farther out (horizontally where there
# is room) until every leaf sees the same latency, timed with the two layers' own
# resistance and capacitance. The flow's wire estimate comes back afterwards.
set_wire_rc -clock -layers {Metal4 Metal5}
set_propagated_clock [all_clocks]
set extras {}
set slopes {}
foreach leaf $leaves {
    lappend extras 0.0
    lappend slopes 8e-5
}
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set latencies {}
    foreach leaf $leaves {
        lappend latencies [get_property [get_pins [$leaf getName]/X] arrival_max_rise]
    }
    set sorted [lsort -real $latencies]
    if {$round == 0} {
        set target [lindex $sorted end]
    }
    puts [format "htx_spine: trim round %d, leaf latency %.4f to %.4f ns" $round [lindex $sorted 0] [lindex $sorted end]]
    if {[lindex $sorted end] - [lindex $sorted 0] < 0.002 || $round == 5} break
    set wanted {}
    set index 0
    foreach latency $latencies extra $extras slope $slopes {
        if {$round > 0} {
            set gained [expr {$latency - [lindex $last_latencies $index]}]
            set added [expr {$extra - [lindex $last_extras $index]}]
            if {abs($added) > 1 && $gained * $added > 0} {
                set slope [expr {$gained / $added}]
                lset slopes $index $slope
            }
        }
        lappend wanted [expr {max(0.0, $extra + 0.8 * ($target - $latency) / $slope)}]
        incr index
    }
    set last_latencies $latencies
    set last_extras $extras
    set extras $wanted
    foreach repeater $repeaters turn $turns extra $extras head $heads leaf $leaves {
        lassign $turn x y
        lassign [cell_centre $head] head_x head_y
        lassign [cell_centre $leaf] leaf_x leaf_y
        set step [expr {$extra * $dbu / 2.0}]
        set out_x [expr {$x < ($head_x + $leaf_x) / 2.0 ? $x - $step : $x + $step}]
        if {$out_x > [$core xMin] + $inset && $out_x < [$core xMax] - $inset} {
            set x $out_x
        } else {
            set y [expr {$y < ($head_y + $leaf_y) / 2.0 ? $y - $step : $y + $step}]
        }
        spine_move $repeater [list $x $y]
    }
    detailed_placement
}
puts "htx_spine: branches as trimmed [spine_runs $heads $repeaters $leaves]"
unset_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl


# Branches that run side by side pick up coupling to each other, which the routed
# spine showed as up to 60 fF more on one head net than on another. The spine's nets
# get twice the default spacing on every layer.
set rule [odb::dbTechNonDefaultRule_create $block htx_spine_spacing]
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [expr {2 * ([$layer getPitch] - [$layer getWidth])}]
}
foreach net $spine_nets {
    $net setNonDefaultRule $rule
}

# kept from tree building, placement and repair
set skipped {}
foreach net $spine_nets {
    lappend skipped [$net getName]
    $net setDoNotTouch 1
}
# with core_clk's trunk to the south channel (clock_regions.tcl)
if {[info exists ::clock_trunk_nets]} {
    lappend skipped {*}$::clock_trunk_nets
}
set_cts_config -skip_nets $skipped
foreach inst [concat $root $splitters $heads $repeaters $leaves $inverters] {
    $inst setPlacementStatus FIRM
    if {$inst ne $root} {
        $inst setDoNotTouch 1
    }
}

# The registers stay open to repair, which buffers their D inputs and would stop with
# RSZ-3006 on a dont_touch load. Their Q nets are kept, so repair leaves their size.
foreach pair $pairs {
    lassign $pair port bterm port_buffer xor rise fall
    foreach inst [list $port_buffer $xor $rise $fall] {
        $inst setPlacementStatus FIRM
    }
    $port_buffer setDoNotTouch 1
    $xor setDoNotTouch 1
    foreach net [list [$bterm getNet] [[$xor findITerm X] getNet] [[$rise findITerm Q] getNet] [[$fall findITerm Q] getNet]] {
        $net setDoNotTouch 1
    }
}
