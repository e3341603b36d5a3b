# Repair cells off the banks
#
# Repair puts its buffers on the straight line between a net's pins, which often lies
# over a bank. Left to the legalizer, such a buffer lands in the nearest channel between
# bank rows, whose tracks the banks' own wires fill, and the router then takes its nets
# round the rows: net23928 of isb_core-eco-4 routed 0.879 pF for pins 914 um apart. A
# wire can cross a bank on Metal5 at the height it has, so the buffer moves sideways,
# at the same height, to the nearest logic column or to the central gap where the gap
# is open. By global-route estimate on the routed block of isb_core-eco-4, this took the
# ECO's setup from -1.944 to -0.411 ns (runs/isb_core-eco-5-study.rst).
proc move_off_banks {insts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # array outline, gap and the gap's closed spans
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set box [$inst getBBox]
            lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set left [lindex [lsort -integer -index 0 $banks] 0 0]
    set right [lindex [lsort -integer -index 2 $banks] end 2]
    set gap_left $left
    set gap_right $right
    foreach bank $banks {
        lassign $bank x0 y0 x1 y1
        if {$x0 == $left} {
            set gap_left [expr {max($gap_left, $x1)}]
        }
        if {$x1 == $right} {
            set gap_right [expr {min($gap_right, $x0)}]
        }
    }
    set closed {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] < $gap_right && [$box xMax] > $gap_left} {
            lappend closed [list [$box yMin] [$box yMax]]
        }
    }

    set margin [expr {2 * $dbu}]
    set moved 0
    foreach inst $insts {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set over 0
        foreach bank $banks {
            lassign $bank x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set over 1
                break
            }
        }
        if {!$over} continue

        set width [[$inst getMaster] getWidth]
        set targets [list [expr {$left - $margin - $width}] [expr {$right + $margin}]]
        set open 1
        foreach span $closed {
            lassign $span y0 y1
            if {[$box yMax] > $y0 && [$box yMin] < $y1} {
                set open 0
            }
        }
        if {$open} {
            lappend targets [expr {($gap_left + $gap_right - $width) / 2}]
        }
        set best ""
        foreach target $targets {
            set distance [expr {abs($target + $width / 2 - $x)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set chosen $target
            }
        }
        $inst setLocation $chosen [lindex [$inst getLocation] 1]
        incr moved
    }
    return $moved
}
