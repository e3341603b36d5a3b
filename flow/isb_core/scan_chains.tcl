# Scan chain stitching by location, after the first global placement
#
# In test mode every register runs on core_clk, but through four trees (core_clk and
# the lrx_clk, hclk and spi_sclk muxes) and on both edges (the DDR captures and
# launches). Registers are grouped by tree and edge, and inside a group by the clock
# gate that feeds them, since the tree builder balances gated branches only coarsely
# and every step between branches needs hold repair. Each branch is ordered along a
# serpentine of 100 um rows, branches follow each other by their centres along the
# same serpentine, and the groups are laid end to end and cut into four chains of
# equal length. Where a chain passes from one group to the next, a lockup
# latch on the launching register's clock holds the bit for half a cycle. No chain may
# end on a synchronizer's first stage, since that stage may drive nothing but the next.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set row_pitch [expr {100.0 * $dbu}]

# clock tree and edge of a register, traced from its clock pin to a port or clock mux
proc clock_group {clock_net} {
    set edge rise
    set gate ungated
    set net $clock_net
    while 1 {
        if {[llength [$net getBTerms]]} {
            return [list "[[lindex [$net getBTerms] 0] getName] $edge" $gate]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_inv_* { set edge [expr {$edge eq "rise" ? "fall" : "rise"}]; set input A }
            sg13g2_buf_* { set input A }
            sg13g2_slgcp_* {
                if {$gate eq "ungated"} {
                    set gate [$inst getName]
                }
                set input CLK
            }
            sg13g2_mux2_* { return [list "[$inst getName] $edge" $gate] }
            default { error "scan: clock net [$net getName] is driven by $master" }
        }
        set net [[$inst findITerm $input] getNet]
    }
}

# registers by group and clock gate
set groups {}
set branches {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    lassign [clock_group [[$inst findITerm CLK] getNet]] group gate
    lassign [$inst getLocation] x y
    set row [expr {int($y / $row_pitch)}]
    set position [expr {$row % 2 ? -$x : $x}]
    dict lappend groups $group $inst
    dict lappend branches [list $group $gate] [list $row $position $inst $x $y]
}

# serpentine key of a point
proc serpentine {x y row_pitch} {
    set row [expr {int($y / $row_pitch)}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# the largest group first, so that most chains stay inside core_clk's own tree
set sizes {}
dict for {group members} $groups {
    lappend sizes [list $group [llength $members]]
}
set group_order {}
foreach entry [lsort -integer -decreasing -index 1 $sizes] {
    lappend group_order [lindex $entry 0]
}
set sequence {}
foreach group $group_order {
    set centres {}
    dict for {key members} $branches {
        if {[lindex $key 0] ne $group} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 3]}]
            set sum_y [expr {$sum_y + [lindex $member 4]}]
        }
        set count [llength $members]
        lappend centres [concat [serpentine [expr {$sum_x / $count}] [expr {$sum_y / $count}] $row_pitch] [list $key]]
    }
    set centres [lsort -integer -index 0 [lsort -real -index 1 $centres]]
    puts [format "scan: group %-40s %5d registers, %3d clock branches" $group \
        [llength [dict get $groups $group]] [llength $centres]]
    foreach centre $centres {
        set key [lindex $centre 2]
        set members [lsort -integer -index 0 [lsort -real -index 1 [dict get $branches $key]]]
        foreach member $members {
            lappend sequence [list [lindex $member 2] $group [lindex $key 1]]
        }
    }
}

# four chains of equal length
set total [llength $sequence]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $sequence $first $last]

    # The chain ends on a register of its last group that no clock gate feeds and that
    # is no synchronizer's first stage (which may drive nothing but the next stage).
    # scan_out is timed in func too, where its register must be clocked near the mean
    # of the port registers: chain 2 of isb_core-signoff-4 ended on a bank data register
    # whose gated tree clocked it 1.09 ns after that mean.
    set end [expr {[llength $members] - 1}]
    set last_group [lindex $members $end 1]
    while {$end >= 0 && ([lindex $members $end 1] ne $last_group
            || [lindex $members $end 2] ne "ungated"
            || [regexp {(sync|rst)_stage1} [[lindex $members $end 0] getName]])} {
        incr end -1
    }
    if {$end < 0} {
        error "scan: chain $chain has no ungated register in its last group $last_group"
    }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]
    lappend chains $members
}

proc q_net {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        error "scan: [$inst getName] has no Q net"
    }
    return $net
}

# tie for the lockup latches' resets
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
set tie_net [odb::dbNet_create $block scan_lockup_reset_n]
[$tie findITerm L_HI] connect $tie_net

set and_master [$db findMaster sg13g2_and2_1]
set test_net [[$block findBTerm test_mode] getNet]

set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]

    # scan_in[k] to the first register
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set input_net [$input_port getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in_$chain"]
        $input_port connect $input_net
    }
    set previous_net $input_net
    set previous_group [lindex $members 0 1]
    set previous_clock ""

    foreach member $members {
        lassign $member inst group
        if {$group ne $previous_group} {
            set name [format "scan_lockup_%d_%d" $chain $lockups]
            set latch [odb::dbInst_create $block $latch_master $name]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect $previous_clock
            [$latch findITerm RESET_B] connect $tie_net
            set previous_net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $previous_net
            incr lockups
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous_net
        set previous_net [q_net $inst]
        set previous_group $group
        set previous_clock [[$inst findITerm CLK] getNet]
    }

    # last register to scan_out[k], which the RTL ties low
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set tied_net [$output_port getNet]
    $output_port disconnect
    if {$tied_net ne "NULL" && [llength [$tied_net getITerms]] == 1} {
        set tie_cell [[lindex [$tied_net getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie_cell getMaster] getName]]} {
            odb::dbInst_destroy $tie_cell
        }
    }
    if {$tied_net ne "NULL" && [llength [$tied_net getITerms]] == 0 && [llength [$tied_net getBTerms]] == 0} {
        odb::dbNet_destroy $tied_net
    }

    # scan_out stays low in functional mode, as the interface promises
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
    set gated [odb::dbNet_create $block scan_out_gate_${chain}_net]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $test_net
    [$gate findITerm X] connect $gated
    $output_port connect $gated
    lassign [[lindex $members end 0] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "scan: chain %d, %d registers, from %s to %s" $chain [llength $members] \
        [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}
puts "scan: $total registers in $chain_count chains, $lockups lockup latches"

