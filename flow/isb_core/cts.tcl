# Timing repair on the built clock tree, at both corners

source $::env(CORE_FLOW_DIR)/corner_slack.tcl

# constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(CORE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree figures
set clock_buffers [get_cells clk*]
puts "clock tree cells: [llength $clock_buffers]"
report_clock_latency -clocks [get_clocks {core_clk hclk lrx_clk}] -scenes slow
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_corner_slack "after the tree"

# The tree builder delays each bank's SRAM gate to match the registers, which clocks the
# SRAM 0.6 ns after its own data registers and takes that from the read stage. The SRAM
# gate moves to the data gate's clock net (fanout 8 at most), and the delay chain that
# fed it alone is removed.
foreach sram_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_sram_gate*] {
    set sram_inst [sta::sta_to_db_inst $sram_gate]
    set data_name [string map {u_sram_gate u_data_gate} [get_full_name $sram_gate]]
    set data_inst [sta::sta_to_db_inst [get_cells $data_name]]
    set target [[$data_inst findITerm CLK] getNet]
    if {[llength [$target getITerms]] > 8} {
        continue
    }
    set clock_pin [$sram_inst findITerm CLK]
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $target

    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        if {![string match delaybuf* [$driver getName]]} {
            break
        }
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $upstream
    }
}

# The test-clock muxes were FIRM for the tree (pre_cts.tcl) and may move again.
set test_clock_muxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_clk_rst.*_mux.u_mux [$inst getName]]} {
        lappend test_clock_muxes $inst
        $inst setPlacementStatus PLACED
    }
}
if {[llength $test_clock_muxes] != 3} {
    error "cts: [llength $test_clock_muxes] test-clock muxes found, 3 expected"
}

# The tree builder's latency balancing puts delay buffers on core_clk ahead of each
# test-clock mux's A1 input (37 delaybuf cells, 4.1 ns at slow, ahead of the SPI mux in
# isb_core-signoff-3), which made the test-clock trees 8.1 ns deep against core_clk's
# 3.6 ns and put spi_miso 2.8 ns over its output budget in shift. That input is used in
# shift only (test_mode is 0 in func), where the chains change trees through lockup
# latches, so the chain of single-sink delay buffers on it is removed.
set removed_delay 0
foreach mux $test_clock_muxes {
    set pin [$mux findITerm A1]
    while 1 {
        set net [$pin getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match delaybuf* [$driver getName]]} {
            break
        }
        set upstream [[$driver findITerm A] getNet]
        $pin disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        $pin connect $upstream
        incr removed_delay
    }
}
puts "delay buffers removed ahead of the test-clock muxes: $removed_delay"

# bc_clk leaves through the buf_1 that every port got, which the tree builder and
# repair leave alone on a clock net. Its data ports have buf_8 drivers, as have all
# htx ports (io_cells.tcl).
set driver [get_cells -of_objects [get_pins -of_objects [get_nets bc_clk] -filter "direction == output"]]
replace_cell $driver sg13g2_buf_8

# Clock drivers above a fanout of 8
#
# The tree builder puts no buffer where a branch is shorter than the buffer distance,
# so a tree's top buffer can drive all the branches below it (16). Such a buffer gets
# a twin on its own input net, which takes the loads of one half of its spread, so the
# tree keeps its depth. Buffers at every branch point instead made the trees three to
# five stages deeper and the core_clk skew 0.7 ns larger.
set block [ord::get_db_block]
set tree_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] || [string match *_drive* [$inst getName]]} {
        lappend tree_buffers $inst
    }
}
set split 0
foreach inst $tree_buffers {
    set output [$inst findITerm X]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= 8} continue
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set moved [lrange [lsort -integer -index $axis $loads] [expr {[llength $loads] / 2}] end]
    set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_twin"]
    set twin_net [odb::dbNet_create $block "[[$output getNet] getName]_twin"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    set sum_x 0
    set sum_y 0
    foreach load $moved {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $twin_net
        incr sum_x $x
        incr sum_y $y
    }
    $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $twin setPlacementStatus PLACED
    incr split
}
puts "clock drivers split at a fanout above 8: $split"

# Leaf drivers far from their registers
#
# A tree whose registers lie on both sides of a bank has branch points over the SRAM,
# which the tree builder moves into the central gap. Its last buffers then stood up to
# 1.5 mm from their registers, with 0.44 to 0.88 ns of slew at the clock pins (typical
# corner). Such a buffer moves to its registers, and the long wire that this leaves
# above it gets repeaters like any long clock net, at most 350 um apart. With 500 um,
# four clock pins kept up to 168 ps.
set sequential {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        dict set sequential $inst 1
    }
}
set moved_leaves 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![dict exists $sequential [$iterm getInst]]} {
            set leaf 0
            break
        }
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {!$leaf || ![llength $xs]} continue
    lassign [$inst getLocation] x y
    set gap_x [expr {max([tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs], 0)}]
    set gap_y [expr {max([tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys], 0)}]
    if {$gap_x + $gap_y < 150 * [$block getDbUnitsPerMicron]} continue
    set count [llength $xs]
    $inst setLocation [expr {round([::tcl::mathop::+ {*}$xs] / $count)}] \
        [expr {round([::tcl::mathop::+ {*}$ys] / $count)}]
    incr moved_leaves
}
puts "leaf drivers moved to their registers: $moved_leaves"

# The htx spine's nets are dont_touch, and repair_clock_nets stops with RSZ-3006 on a
# long one. The spine's root is cut from hclk while the clock nets are repaired, so no
# clock reaches the spine, and joined again after.
set spine_input [[odb::dbBlock_findInst $block htx_spine_root] findITerm A]
set spine_feed [$spine_input getNet]
$spine_input disconnect
# core_clk's trunk to the south channel (clock_regions.tcl) is one net of 1.27 mm, which
# repair would cut into repeaters in the gap, where there are no rows. The south buffer
# (and its twin, if it was split) is cut from the trunk as the spine's root is, and its
# tree is repaired as a clock of its own meanwhile.
set trunk [$block findInst core_clk_south_trunk]
if {$trunk eq "NULL"} {
    error "cts: core_clk's south trunk is gone"
}
set trunk_net [[$trunk findITerm X] getNet]
set trunk_loads {}
foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend trunk_loads $iterm
    }
}
set south_roots {}
foreach iterm $trunk_loads {
    $iterm disconnect
    lappend south_roots [get_pins [[$iterm getInst] getName]/X]
}
create_clock -name core_clk_south_repair -period [get_property [get_clocks core_clk] period] $south_roots
set_propagated_clock [get_clocks core_clk_south_repair]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 350
delete_clock [get_clocks core_clk_south_repair]
foreach iterm $trunk_loads {
    $iterm connect $trunk_net
}
$spine_input connect $spine_feed

# core_clk's trunk is kept as built from here on, as the spine is; the tree has rewired
# its buffer's input.
$trunk setDoNotTouch 1
$trunk_net setDoNotTouch 1

# Weak buffers in the trees
#
# repair_clock_nets sizes its repeaters for the wire alone, and one sg13g2_buf_2 drove a
# single SPI register 186 um away at 160 ps of slew (typical corner) in isb_core-signoff-4,
# over the 150 ps limit. Every buffer below sg13g2_buf_8 between a clock pin and its tree
# becomes an sg13g2_buf_8.
set weak {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach pin_name {CLK GATE_N} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} {
                    set driver [$load getInst]
                }
            }
            if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
            if {[$driver isDoNotTouch]} break
            if {[regexp {sg13g2_buf_(1|2|4)$} [[$driver getMaster] getName]]} {
                dict set weak [$driver getName] 1
            }
            set net [[$driver findITerm A] getNet]
        }
    }
}
foreach name [dict keys $weak] {
    replace_cell [get_cells $name] sg13g2_buf_8
}
puts "weak clock buffers made sg13g2_buf_8: [dict size $weak]"

# The tree has rewired the spine's root input, so the root is kept from repair only now,
# like the rest of the spine.
set_dont_touch [get_cells htx_spine_root]
estimate_parasitics -placement
report_corner_slack "after the SRAM gates, port drivers and tree repairs"

# Forwarded clocks take their latency from both corners in this session, so repair
# chases windows that are not there (htx_clk) and hold misses that one corner at a time
# does not show (bc_clk, divided). Their outputs are kept out of repair here and judged
# with one corner loaded.
set forwarded_outputs [get_ports {htx_data[*] htx_mark[*] bc_data[*] bc_ctl}]
set_false_path -to $forwarded_outputs

# The kit's drive strengths differ in footprint, so with the platform's footprint match
# repair could not size up a single gate. Legalizing the tree moved cells up to 470 um,
# which left weak gates on long wires, so slew and load are repaired first.
set ::env(MATCH_CELL_FOOTPRINT) 0

# Slew and load are repaired with margin below sign-off's limits (2.5 ns and 300 fF at
# the slow corner). With the Liberty's own limits, the register read mux's address
# decode kept two 400 fF nets with 2.6 ns of slew, which cost about 4 ns of setup once
# routed. Set in the SDC, these limits crashed timing-driven global placement
# (Rebuffer::fullyRebuffer), so they hold for this repair alone.
set_max_transition 1.0 [current_design]
set_max_capacitance 0.2 [current_design]
repair_design_helper
set_max_transition 10.0 [current_design]
set_max_capacitance 10.0 [current_design]

# Setup is repaired with 0.3 ns to spare, since global-route parasitics read it worse
# and repair there is slow. The hold margin comes from HOLD_SLACK_MARGIN.
repair_timing_helper -setup_margin 0.3
unset_path_exceptions -to $forwarded_outputs

# A repair buffer put in the closed middle of the central gap moves to a channel, up to
# 630 um away (macros.tcl). Moving repair's buffers off the banks sideways here, as the
# ECO does (off_banks.tcl), took core_clk at global route from -0.71 to -1.82 ns on the
# same placement: paths that live in the channels then turn out to the column edge.
detailed_placement -max_displacement {1000 1000}
check_placement -verbose
estimate_parasitics -placement

# after repair
report_corner_slack "after repair"
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 1 -format end
report_design_area
