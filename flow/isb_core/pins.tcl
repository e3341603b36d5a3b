# isb_core pins, side by side in the chip's pad order
#
# West and east pins stand level with their pads. On the north and south edges the
# SRAM rows reach the core edge, so each run of pins is spread over the logic column
# or the central gap that lies under its pads, clear of the keep-out.

source $::env(PROJECT_DIR)/flow/isb_chip/pad_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

# free stretches of the north and south edges, from the placed banks
set bank_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend bank_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set bank_boxes [lsort -real -index 0 $bank_boxes]
set array_left [lindex $bank_boxes 0 0]
set array_right [lindex $bank_boxes end 1]
set gap_left [lindex $bank_boxes 0 1]
set gap_right [lindex $bank_boxes end 0]
set keepout_left [expr {$core_right - 300.0}]
set stretches {
    north {}
    south {}
}
dict set stretches north [list $core_left $array_left $gap_left $gap_right $array_right $core_right]
dict set stretches south [list $core_left $array_left $gap_left $gap_right $array_right $keepout_left]

# Port bit of a pad, from its name (lrx_data_3 is lrx_data[3]); supply pads have none.
proc pad_port {name} {
    if {[regexp {^(north|south|east|west)_} $name]} {
        return ""
    }
    if {[regexp {^(.*)_(\d+)$} $name -> bus bit]} {
        return "$bus\[$bit\]"
    }
    return $name
}

proc snap_track {value} {
    return [expr {round($value / 0.48) * 0.48}]
}

set edge_margin 10.0
foreach side {west east north south} {
    set length [expr {$side in {west east} ? $die_height : $die_width}]
    set offsets [pad_offsets [dict get $pad_runs $side] $length $pad_pitch]
    set layer [expr {$side in {west east} ? "Metal3" : "Metal4"}]
    set size [expr {$side in {west east} ? {2.0 0.3} : {0.3 2.0}}]

    # positions along the edge
    set placed {}
    if {$side in {west east}} {
        foreach {name offset} $offsets {
            lappend placed $name $offset
        }
    } else {
        foreach {where names} [dict get $pad_runs $side] {
            set ports {}
            set centre 0.0
            foreach name $names {
                if {[pad_port $name] eq ""} continue
                lappend ports $name
                set centre [expr {$centre + [dict get $offsets $name]}]
            }
            if {![llength $ports]} continue
            set centre [expr {$centre / [llength $ports]}]
            set nearest ""
            foreach {low high} [dict get $stretches $side] {
                set distance [expr {$centre < $low ? $low - $centre : ($centre > $high ? $centre - $high : 0.0)}]
                if {$nearest eq "" || $distance < $best} {
                    set nearest [list $low $high]
                    set best $distance
                }
            }
            lassign $nearest low high
            set low [expr {$low + $edge_margin}]
            set high [expr {$high - $edge_margin}]
            set step [expr {min(40.0, ($high - $low) / [llength $ports])}]
            set first [expr {($low + $high) / 2 - $step * ([llength $ports] - 1) / 2}]
            foreach name $ports {
                lappend placed $name $first
                set first [expr {$first + $step}]
            }
        }
    }

    foreach {name offset} $placed {
        set port [pad_port $name]
        if {$port eq ""} continue
        set offset [snap_track $offset]
        switch $side {
            west { set location [list 0 $offset] }
            east { set location [list $die_width $offset] }
            north { set location [list $offset $die_height] }
            south { set location [list $offset 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}
