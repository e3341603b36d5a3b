# Rows for the antenna diodes between the pads and isb_core
#
# isb_core covers the whole core, so the diodes beside its pins and beside the pads'
# inputs need rows of their own in the gap. The west and east bands hold short rows
# level with the core, and the north and south bands run across the whole gap width,
# so that every rail crosses the TopMetal1 sides of the core ring, where it is joined
# to its net.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite CoreSite]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]

# inner edges of the west and east pad rows
set west_edge [$core xMin]
set east_edge [$core xMax]
set south_edge [$core yMin]
set north_edge [$core yMax]
set west_pads [[$block getDieArea] xMin]
set east_pads [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![string match PAD* [[$inst getMaster] getType]] || [$box yMax] <= $south_edge || [$box yMin] >= $north_edge} {
        continue
    }
    if {[$box xMax] <= $west_edge} {
        set west_pads [expr {max($west_pads, [$box xMax])}]
    } elseif {[$box xMin] >= $east_edge} {
        set east_pads [expr {min($east_pads, [$box xMin])}]
    }
}

# Rows keep 2 um from the pads and one site from isb_core. The north and south bands
# leave one row free next to isb_core, because a rail on the core edge would lie in its
# obstruction, and end within the inner side of the core ring, so that their rails cross
# the TopMetal1 sides of both nets.
set clearance [expr {2 * $dbu}]
set west_sites [expr {($west_edge - $site_width - $west_pads - $clearance) / $site_width}]
set west_start [expr {$west_edge - $site_width - $west_sites * $site_width}]
set east_start [expr {$east_edge + $site_width}]
set east_sites [expr {($east_pads - $clearance - $east_start) / $site_width}]
set side_rows [expr {($north_edge - $south_edge) / $row_height}]

set ring_inner_reach [expr {round(($ring_offset + $ring_width) * $dbu)}]
set band_sites [expr {($east_start + $east_sites * $site_width - $west_start) / $site_width}]
set band_rows [expr {($ring_inner_reach - $clearance - $row_height) / $row_height}]
set north_start [expr {$north_edge + $row_height}]
set south_start [expr {$south_edge - $row_height - $band_rows * $row_height}]

proc diode_rows {name x y sites count} {
    global block site site_width row_height
    for {set index 0} {$index < $count} {incr index} {
        set orient [expr {$index % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block ${name}_$index $site $x [expr {$y + $index * $row_height}] $orient HORIZONTAL $sites $site_width
    }
}

diode_rows diode_west $west_start $south_edge $west_sites $side_rows
diode_rows diode_east $east_start $south_edge $east_sites $side_rows
diode_rows diode_north $west_start $north_start $band_sites $band_rows
diode_rows diode_south $west_start $south_start $band_sites $band_rows
puts "diode rows: $side_rows west and east of [expr {$west_sites * $site_width / double($dbu)}] um,\
 $band_rows north and south of [expr {$band_sites * $site_width / double($dbu)}] um"
