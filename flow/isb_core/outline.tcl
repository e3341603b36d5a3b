# Core and die outline of isb_core from the synthesized netlist
#
# The core is square and holds the eight SRAMs and the standard cells of the synthesized
# netlist at 53% of its area outside the 300 x 300 um keep-out. Buffers and ties that
# synthesis adds are left out, because the floorplan stage removes the buffers.
# The die adds a margin for the grid on every side: 10.08 um across (on the site and
# every track pitch) and 11.34 um up (three rows).

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set sram_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {![regexp {^sg13g2_(buf|tiehi|tielo)} [$master getName]]} {
        set logic_area [expr {$logic_area + $area}]
    }
}

set utilization 0.53
set keepout 300.0
set side [expr {sqrt(($sram_area + $logic_area) / $utilization + $keepout * $keepout)}]

# The outline was fixed at RTL freeze from this rule (width on the site grid, height on
# the row grid) and stays so: the RTL of 2e98635 gives a core 0.96 um wider, which
# broke the specification's die area in isb_core-signoff-3.
set core_width 2924.16
set core_height 2925.72
puts [format "outline: the rule gives a %.2f x %.2f um core, the frozen core is %.2f x %.2f um" \
    [expr {ceil($side / 0.48) * 0.48}] [expr {ceil($side / 3.78) * 3.78}] $core_width $core_height]
set margin_x 10.08
set margin_y 11.34
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set out [open $::env(OUTLINE_MK) w]
puts $out [format "# SRAM %.0f um2, logic %.0f um2, square side %.1f um" $sram_area $logic_area $side]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $out [format "export LOGIC_AREA = %.0f" $logic_area]
close $out
puts [format "outline: SRAM %.0f um2, logic %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $sram_area $logic_area $core_width $core_height $die_width $die_height]
