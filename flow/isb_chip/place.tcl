# isb_chip placement: an antenna diode beside each input of isb_core and beside each
# pad input that isb_core drives
#
# The abstract of isb_core carries no antenna values, so the router's antenna check
# can't see the gates behind its pins, nor the pads' input gates that its outputs
# drive. Each such net gets an sg13g2_antennanp at that end before routing.

read_db $::env(RESULTS_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core_inst [$block findInst u_core]

# Site of a diode row nearest to a pin. detailed_placement then makes it legal.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc row_location {x y} {
    global block diode site_width
    set best ""
    set best_distance ""
    foreach row [$block getRows] {
        if {![string match diode_* [$row getName]]} {
            continue
        }
        set box [$row getBBox]
        set last [expr {([$box dx] - [$diode getWidth]) / $site_width}]
        set site [expr {min(max(round(double($x - [$box xMin]) / $site_width), 0), $last)}]
        set row_x [expr {[$box xMin] + $site * $site_width}]
        set distance [expr {abs($row_x - $x) + abs([$box yMin] + [$box dy] / 2 - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set best [list $row_x [$box yMin] [$row getOrient]]
        }
    }
    return $best
}

# Bus brackets in an instance name do not survive the SPEF round trip of sign-off's
# power check, so they become underscores.
proc add_diode {name net pin_box} {
    global block diode
    set name [string map {"\\\[" _ "\\\]" "" "[" _ "]" ""} $name]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [row_location $x $y] row_x row_y orient
    set inst [odb::dbInst_create $block $diode $name]
    $inst setOrient $orient
    $inst setLocation $row_x $row_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

# diodes beside isb_core's inputs and beside the pad inputs it drives
set inputs 0
set outputs 0
foreach iterm [$core_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getIoType] eq "INPUT"} {
        add_diode antenna_core_$pin $net [$iterm getBBox]
        incr inputs
        continue
    }
    foreach load [$net getITerms] {
        if {[$load getInst] ne $core_inst && [$load getIoType] eq "INPUT"} {
            add_diode antenna_[[$load getInst] getName] $net [$load getBBox]
            incr outputs
        }
    }
}
puts "antenna diodes: $inputs at isb_core's inputs, $outputs at pad inputs"

# supplies and legal places
global_connect

# The placer's grid spans the core area, and rows outside it crash detailed_placement
# and check_placement (signal 11 in dpl::Grid::markHopeless), so from here on the core
# area is widened to take in the diode rows.
set core [$block getCoreArea]
set rows_x_min [$core xMin]
set rows_y_min [$core yMin]
set rows_x_max [$core xMax]
set rows_y_max [$core yMax]
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_x_min [expr {min($rows_x_min, [$box xMin])}]
    set rows_y_min [expr {min($rows_y_min, [$box yMin])}]
    set rows_x_max [expr {max($rows_x_max, [$box xMax])}]
    set rows_y_max [expr {max($rows_y_max, [$box yMax])}]
}
odb::Rect rows_area $rows_x_min $rows_y_min $rows_x_max $rows_y_max
$block setCoreArea rows_area
detailed_placement
check_placement -verbose

foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $diode} {
        $inst setPlacementStatus FIRM
    }
}

write_db $::env(RESULTS_DIR)/3_place.odb
