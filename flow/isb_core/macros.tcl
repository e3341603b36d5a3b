# Buffer bank placement
#
# The banks stand in two columns of four rows, with a 120 um gap between the columns
# and the array centred between the west and east logic columns. Every signal pin is
# on the bank's bottom edge, so each row is R0 (pins down) or MX (pins up), and the
# rows pair up with their pin edges facing two horizontal channels:
#
#   north edge   banks 0, 1  R0
#                north channel
#                banks 2, 3  MX
#                5 um, back to back
#                banks 4, 5  R0
#                south channel
#   south edge   banks 6, 7  MX

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# banks by name: u_buffer.g_channel[C].g_bank[S] is bank 4C + S
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} continue
    if {![regexp {g_channel\\?\[(\d+)\\?\]\.g_bank\\?\[(\d+)\\?\]} [$inst getName] -> channel slot]} {
        error "SRAM [$inst getName] has no channel and bank index in its name"
    }
    dict set banks [expr {4 * $channel + $slot}] $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    error "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}

set master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]

# Positions lie on the 0.48 um site pitch in x and the 0.42 um track pitch in y.
proc snap {value pitch direction} {
    return [expr {$direction eq "up" ? ceil($value / $pitch - 1e-9) * $pitch : floor($value / $pitch + 1e-9) * $pitch}]
}

set column_gap 120.0
set back_to_back_gap 5.0
set array_width [expr {2 * $bank_width + $column_gap}]
set west_x [snap [expr {($core_left + $core_right - $array_width) / 2}] 0.48 down]
set east_x [snap [expr {$west_x + $bank_width + $column_gap}] 0.48 up]

# The two channels share what the rows leave of the core height, the south one 40 um
# more, since the contexts' configuration and the S port cross the array there.
set channel [expr {($core_top - $core_bottom - 4 * $bank_height - $back_to_back_gap) / 2}]
set south_extra 40.0
set row_67 $core_bottom
set row_45 [snap [expr {$row_67 + $bank_height + $channel + $south_extra / 2}] 0.42 down]
set row_23 [snap [expr {$row_45 + $bank_height + $back_to_back_gap}] 0.42 up]
set row_01 [snap [expr {$core_top - $bank_height}] 0.42 down]

set plan [list \
    0 $west_x $row_01 R0   1 $east_x $row_01 R0 \
    2 $west_x $row_23 MX   3 $east_x $row_23 MX \
    4 $west_x $row_45 R0   5 $east_x $row_45 R0 \
    6 $west_x $row_67 MX   7 $east_x $row_67 MX]

foreach {bank x y orientation} $plan {
    set inst [dict get $banks $bank]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "bank %d  %-50s %8.2f %8.2f %s" $bank [$inst getName] $x $y $orientation]
}
puts [format "channels: south %.2f um, north %.2f um" \
    [expr {$row_45 - $row_67 - $bank_height}] [expr {$row_01 - $row_23 - $bank_height}]]

# Soft blockages keep the global placer out of the central gap and out of the middle of
# each channel, so that those stay free for the crossbar wires and the clock trunk. Each
# bank keeps a band of 60 um along its pin edge for its own registers. Without them the
# placer spread unrelated logic over the whole array, and global routing overflowed
# over the middle rows. Legalization may still put tree and repair buffers there.
set band 60.0
set gap_left [expr {$west_x + $bank_width}]
set soft_blockages [list \
    $gap_left $core_bottom $east_x $core_top \
    $west_x [expr {$row_67 + $bank_height + $band}] [expr {$east_x + $bank_width}] [expr {$row_45 - $band}] \
    $west_x [expr {$row_23 + $bank_height + $band}] [expr {$east_x + $bank_width}] [expr {$row_01 - $band}]]
foreach {x0 y0 x1 y1} $soft_blockages {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
    puts [format "soft blockage %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
}

# The part of the central gap between the two middle rows is closed at both sides by
# banks, and the router finds no capacity over a bank, so a cell there reaches the
# columns only through the gap's ends. Repair and the tree put 254 buffers there in the
# third pass (long wires from the west to the east column at mid-height) and global
# routing overflowed over the middle banks (runs/isb_core-grt-4.rst). That part of the
# gap takes no cell at all.
set hard_blockage [list $gap_left $row_45 $east_x [expr {$row_23 + $bank_height}]]
lassign $hard_blockage x0 y0 x1 y1
odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
puts [format "hard blockage %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
