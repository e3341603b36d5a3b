# core_clk register trees by region
#
# core_clk's 4,217 registers stand in four places that the banks separate: the west and
# east logic columns and the north and south channels between the bank rows. Built as
# one tree, their branch points fall over the banks, the tree builder moves them into
# the channels, and a branch can end on the far side of the array: in isb_core-eco-4
# one leaf in the east column hung from a branch in the west column, through eight
# repeaters along the north channel, and core_clk's registers spread from 2.40 to
# 4.80 ns of latency at the slow corner (routed). The setup misses of that pass were
# launched by registers on that branch (u_host_rd.grant_head to ring_base: launch at
# 4.30 ns, capture at 2.32 ns).
#
# So each region's registers get a buffer of their own ahead of the tree, as the clock
# gates do (gate_buffers.tcl): the tree builder builds one tree per region, inside it,
# and balances their latencies against each other from core_clk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the array's outline, from the banks (macros.tcl)
set array_left ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {$array_left eq ""} {
        set array_left [$box xMin]
        set array_right [$box xMax]
        set array_bottom [$box yMin]
        set array_top [$box yMax]
    }
    set array_left [expr {min($array_left, [$box xMin])}]
    set array_right [expr {max($array_right, [$box xMax])}]
    set array_bottom [expr {min($array_bottom, [$box yMin])}]
    set array_top [expr {max($array_top, [$box yMax])}]
}
if {$array_left eq ""} {
    error "clock_regions: no bank placed"
}
set array_middle [expr {($array_bottom + $array_top) / 2}]

# the flow may source this script inside a procedure, so the outline is passed on
proc clock_region {x y left right middle} {
    if {$x < $left} {
        return west
    }
    if {$x >= $right} {
        return east
    }
    return [expr {$y >= $middle ? "north" : "south"}]
}

set clock_net [[$block findBTerm core_clk] getNet]
set regions {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    # clock gates keep their own trees, and the test-clock muxes stay on core_clk
    if {![$master isSequential] || [string match sg13g2_slgcp* [$master getName]]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend regions [clock_region $x $y $array_left $array_right $array_middle] \
        [list $iterm $x $y]
}

foreach region {west east north south} {
    if {![dict exists $regions $region]} {
        error "clock_regions: no core_clk register in the $region region"
    }
    set sinks [dict get $regions $region]
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        lassign $sink iterm x y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $sinks]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -buffer_name "core_clk_${region}_drive" -net_name "core_clk_${region}" \
        -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    # The tool numbers the names it is given, so the buffer is found from a register's
    # clock net. The tree builder leaves a net alone when a repair buffer drives it.
    set region_net [[lindex $sinks 0 0] getNet]
    foreach iterm [$region_net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setSourceType NETLIST
        }
    }
    puts [format "clock_regions: %-5s %4d registers, buffer at %.1f %.1f" $region $count \
        [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
