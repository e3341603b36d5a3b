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

# The south channel's trunk
#
# core_clk enters at the north edge and comes down the central gap into the north
# channel. Left to the tree builder, the south channel's buffer was reached from there
# round the east column's edge and back along the south channel, about 2.9 mm of wire
# through repeaters. At the slow corner its registers were then clocked at 3.34 to
# 3.64 ns by global-route estimate against 2.70 to 3.26 ns in the other regions, and
# routed at 3.85 to 4.19 ns against 2.90 to 3.38 ns (isb_core-eco-6), which launched
# the worst setup paths of that pass. The south buffer is therefore fed by a trunk
# straight down the central gap between the middle rows (about 1.27 mm): an
# sg13g2_buf_16 in the north channel drives one net to the south buffer, which moves
# to the top of the south channel. The gap between the middle rows has no rows, so the
# trunk has no repeater (by the kit's Metal4 figures about 0.56 kOhm and 0.25 pF);
# its cells are fixed, and its net is left out of tree building and of clock-net
# repair (cts.tcl).
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    dict set rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}
set row_bottoms [lsort -integer [dict keys $rows]]
if {[llength $row_bottoms] != 4} {
    error "clock_regions: [llength $row_bottoms] bank rows found, 4 expected"
}
set middle_bottom [lindex $row_bottoms 1]
set middle_top [dict get $rows [lindex $row_bottoms 2]]
set gap_left $array_left
set gap_right $array_right
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {[$box xMin] == $array_left} {
        set gap_left [expr {max($gap_left, [$box xMax])}]
    } else {
        set gap_right [expr {min($gap_right, [$box xMin])}]
    }
}
set trunk_x [expr {($gap_left + $gap_right) / 2.0 / $dbu}]
set trunk_top [expr {$middle_top / double($dbu) + 8.0}]
set trunk_bottom [expr {$middle_bottom / double($dbu) - 8.0}]

# a cell on the nearest row that reaches x, at a site of it, fixed for the tree
proc trunk_place {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [$inst getMaster]
    set want_x [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
    set want_y [expr {round($y * $dbu)}]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$want_x < [$box xMin] || $want_x + [$master getWidth] > [$box xMax]} continue
        set distance [expr {abs([$box yMin] - $want_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    if {$best eq ""} {
        error "clock_regions: no row reaches x $x for [$inst getName]"
    }
    set row [lindex $best 1]
    lassign [$row getOrigin] row_x row_y
    set pitch [[$row getSite] getWidth]
    $inst setLocation [expr {$row_x + round(double($want_x - $row_x) / $pitch) * $pitch}] $row_y
    $inst setOrient [$row getOrient]
    $inst setPlacementStatus FIRM
    $inst setSourceType NETLIST
}

set south_drive ""
foreach iterm [[[lindex [dict get $regions south] 0 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set south_drive [$iterm getInst]
    }
}
set trunk [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] core_clk_south_trunk]
trunk_place $trunk $trunk_x $trunk_top
set trunk_net [odb::dbNet_create $block core_clk_south_trunk_net]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect [[$south_drive findITerm A] getNet]
[$trunk findITerm X] connect $trunk_net
[$south_drive findITerm A] disconnect
[$south_drive findITerm A] connect $trunk_net
trunk_place $south_drive $trunk_x $trunk_bottom
set ::clock_trunk_nets [list [$trunk_net getName]]
puts [format "clock_regions: south trunk at x %.1f from y %.1f to %.1f" $trunk_x $trunk_top $trunk_bottom]
