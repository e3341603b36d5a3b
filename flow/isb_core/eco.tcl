# Timing ECO on the routed isb_core, with extracted parasitics
#
# Repair runs on the flow's constraints at both corners, with the forwarded outputs set
# aside as in cts.tcl. Every net whose pins were added, resized or moved loses its
# wires and is routed again; the rest of the routing stays.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The ECO runs in rounds: the first on the routed database (5_3_fillcell) with sign-off's
# parasitics of it, a later one on an earlier round's result with that round's own
# extraction (ECO_INPUT, ECO_OUTPUT and ECO_SPEF_SLOW/ECO_SPEF_FAST name them).
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_3_fillcell"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_4_eco"}]
read_db $::env(RESULTS_DIR)/$eco_input.odb
# The fill goes first, before any parasitics are read: a later round's input holds
# the decap cells of the earlier round, tied to the supplies, and removing them after
# the files were read left the estimator with changed nets, on which the first
# inserted buffer stopped (EST-0104).
remove_fillers
read_sdc $::env(CORE_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(CORE_FLOW_DIR)/corner_slack.tcl
source $::env(CORE_FLOW_DIR)/off_banks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
    set signoff_spef [dict create slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)]
} elseif {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    set signoff_spef [dict create slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef \
        fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef]
} else {
    error "eco: neither ECO_SPEF_DIR nor ECO_SPEF_SLOW and ECO_SPEF_FAST name parasitics"
}

proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]
            && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            incr count
        }
    }
    return $count
}

# Drivers of loaded nets that carry no parasitics. The tree's dummy loads drive
# nothing and have none.
proc unannotated_nets {} {
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set nets {}
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net ne "NULL" && [loads_of $net] > 0} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

proc fanout_violations {limit} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [loads_of $net] > $limit} {
            incr count
        }
    }
    return $count
}

# Legalization moves only the cells that the ECO added or resized: every other cell
# that stood before the repair is locked around it (unchanged cells moved by the
# legalizer dirtied 13,500 nets in the fourth pass, and their incremental route did
# not end). The cells it moves and how far are counted, and every net on a moved cell
# is estimated again from where the cell now stands. Slew repair puts buffers over the
# SRAMs and in the blocked gap, and legalization moved 450 of them over 50 um (675 um
# at most); left with the estimate from before, those nets routed up to 0.94 pF and
# setup went from +0.248 ns by estimate to -3.046 ns routed (runs/isb_core-eco-3.rst).
proc legalize {} {
    set block [ord::get_db_block]
    set placed {}
    set locked {}
    foreach inst [$block getInsts] {
        dict set placed $inst [$inst getLocation]
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_before $name]
            && [lindex [dict get $::eco_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # New cells over a bank move sideways off it (off_banks.tcl), the SRAM pin buffers
    # aside. The closed middle of the central gap takes no cell (macros.tcl).
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $::eco_before [$inst getName]] && ![string match sram_buffer_* [$inst getName]]} {
            lappend added $inst
        }
    }
    puts "eco: [move_off_banks $added] of [llength $added] new cells moved off the banks"
    detailed_placement -max_displacement {1000 1000}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set nets {}
    set moved 0
    set far 0
    set farthest 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![dict exists $placed $inst]} continue
        lassign [dict get $placed $inst] x0 y0
        lassign [$inst getLocation] x1 y1
        if {$x0 == $x1 && $y0 == $y1} continue
        incr moved
        set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
        if {$distance > 50.0} {
            incr far
        }
        set farthest [expr {max($farthest, $distance)}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] 1
            }
        }
    }
    puts [format "eco: legalization moved %d cells (%d locked), %d of them over 50 um, farthest %.1f um" \
        $moved [llength $locked] $far $farthest]
    foreach name [dict keys $nets] {
        est::estimate_parasitic_net [get_nets $name]
    }
    puts "eco: [dict size $nets] nets of moved cells estimated again"
}

proc report_step {step} {
    report_corner_slack $step
    puts [format "%s: %d setup and %d hold endpoints violated, %d slew, %d capacitance and %d fanout violations, %d loaded nets without parasitics" \
        $step [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [fanout_violations 8] [llength [unannotated_nets]]]
}

# Sign-off's own parasitics of the routed database, which must describe exactly this
# database. The resizer then estimates every net that it changes from placement, and
# estimating drops what was read, so the files are read again. Estimates from global
# routes stop repair (RSZ-0074), since the antenna diodes of detailed routing are not on
# their nets' guides.
dict for {scene spef} $signoff_spef {
    read_spef -corner $scene $spef
}
set missing [unannotated_nets]
if {[llength $missing] > 0} {
    error "eco: sign-off's parasitics leave [llength $missing] loaded nets of $eco_input.odb\
        without parasitics (first [lindex $missing 0]), so they describe another database"
}
estimate_parasitics -placement
dict for {scene spef} $signoff_spef {
    read_spef -corner $scene $spef
}
set forwarded_outputs [get_ports {htx_data[*] htx_mark[*] bc_data[*] bc_ctl}]
set_false_path -to $forwarded_outputs
report_step "routed, forwarded outputs aside"

# cells before the repair
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}
# legalize reads it; ORFS may source this script inside a procedure
set ::eco_before $before

# The tree's buffers, inverters and gates stay where they are, so that legalization
# leaves the routed clock nets alone. Clock nets that the legalizer had rerouted moved
# the SPI shift register's clock edges apart by 0.2 ns (hold -0.084 ns at fast).
set clock_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] || [$inst getPlacementStatus] ne "PLACED"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend clock_cells $inst
            $inst setPlacementStatus FIRM
            break
        }
    }
}
puts "eco: [llength $clock_cells] clock tree cells held in place"

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# scan_out is held low in functional mode (an AND with test_mode ahead of its port
# buffer), as the interface promises. scan_chains.tcl puts the gate in at stitching;
# a database stitched without it gets it here.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set test_net [[$block findBTerm test_mode] getNet]
foreach iterm [$test_net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set test_net [[[$iterm getInst] findITerm X] getNet]
    }
}
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set edited {}
for {set chain 0} {$chain < 4} {incr chain} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_buffer [driver_of $port_net]

    # A gate put in at stitching drives the port itself, since buffer_ports leaves an
    # output that is constant in functional mode alone, so it gets its port buffer here.
    if {[string match sg13g2_and2_* [[$port_buffer getMaster] getName]]} {
        lassign [$port_buffer getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$port_net getName]] \
            -buffer_name scan_out_buffer_$chain -net_name scan_out_buffer_${chain}_net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        puts "eco: scan_out\[$chain\] buffered after its test_mode gate"
        continue
    }
    set input [$port_buffer findITerm A]
    set source [driver_of [$input getNet]]
    if {[string match sg13g2_and2_* [[$source getMaster] getName]]} continue
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
    set gated [odb::dbNet_create $block scan_out_gate_${chain}_net]
    [$gate findITerm A] connect [$input getNet]
    [$gate findITerm B] connect $test_net
    $input disconnect
    $input connect $gated
    [$gate findITerm X] connect $gated
    lappend edited $gated [[$gate findITerm A] getNet] $test_net
    lassign [$port_buffer getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "eco: scan_out\[$chain\] gated by test_mode"
}

# A chain that begins on a gated register begins on a plain one instead
# (chain_starts.tcl), where ECO_CHAIN_STARTS is 1. The flow does not set it yet: the
# swap has been tried on the seventh pass but has not reached sign-off
# (runs/isb_core-chain-start.rst).
if {[info exists ::env(ECO_CHAIN_STARTS)] && $::env(ECO_CHAIN_STARTS)} {
    source $::env(CORE_FLOW_DIR)/chain_starts.tcl
    set edited [concat $edited $::chain_start_nets]

    # Pins moved between annotated nets leave the estimator in a state that the next
    # repair refuses (EST-0104), so the parasitics are estimated and read again as above.
    estimate_parasitics -placement
    dict for {scene spef} $signoff_spef {
        read_spef -corner $scene $spef
    }
}

# Clock buffers over the kit's fanout of 8 (the tree's first level drives 16 at three
# roots). repair_design leaves clock nets alone, so each such buffer gets copies beside
# it on the same input, and its loads are shared among them in order of x.
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    set buffer [driver_of $net]
    if {$buffer eq "" || [$buffer findITerm A] eq "NULL" || [loads_of $net] <= 8} continue
    set input [[$buffer findITerm A] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
        }
    }
    set loads [lsort -integer -index 0 $loads]
    lappend edited $input $net
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
        set name [$buffer getName]_split_$group
        set copy [odb::dbInst_create $block [$buffer getMaster] $name]
        set split [odb::dbNet_create $block ${name}_net]
        $split setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $split
        lappend edited $split
        foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
            set iterm [lindex $load 1]
            $iterm disconnect
            $iterm connect $split
        }
        lassign [$buffer getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
    puts "eco: [$buffer getName] split $groups ways for [llength $loads] loads"
}

# The resizer estimates only the nets that it changes itself, and repair leaves clock
# nets alone, so every edited net is estimated here.
foreach net $edited {
    est::estimate_parasitic_net [get_nets [$net getName]]
}
foreach name [unannotated_nets] {
    est::estimate_parasitic_net [get_nets $name]
}
report_step "after the port and clock edits"

# SRAM pins over their own limits (A_DOUT drives 64 fF at most, A_DIN takes 0.6 ns of
# slew), which repair_design leaves as they are, get a buffer at the pin. A_DOUT nets
# within a quarter of the limit are buffered too: the ECO routes many of them again, and
# six came back 1 to 5 fF over at slow.
proc sram_pins {report} {
    set pins {}
    foreach line [split $report "\n"] {
        set name [lindex [string trim $line] 0]
        if {![string match */A_* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType] eq "BLOCK"} {
            dict set pins $name $pin
        }
    }
    return $pins
}
with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators }
set sram_pins [sram_pins $violators]
set_max_capacitance 0.048 [current_design]
with_output_to_variable violators { report_check_types -max_capacitance -violators }
set sram_pins [dict merge $sram_pins [sram_pins $violators]]
set_max_capacitance 10.0 [current_design]

set count 0
dict for {name pin} $sram_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set buffer sram_buffer_$count
    if {[$iterm isOutputSignal]} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
            -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
    } else {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
            -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
    }
    incr count
}
puts "eco: $count SRAM pins buffered"

# Slew and load are repaired to the Liberty limits that sign-off checks, then setup,
# then hold, and both timing repairs keep 0.3 ns of setup as after the tree. Legalizing
# after each step lets the next one see the cells where they will stay.
#
# The tree's tighter margins (1.0 ns, 200 fF, cts.tcl) are not used here. On the
# eleventh pass's routed database (16 slew and 3 load misses at sign-off's limits) they
# put in 432 and then 196 buffers on 2,484 nets, setup went from -1.361 to -1.903 ns,
# 276 of the buffers had to leave the banks (up to 809 um), and the rerouted repeater
# nets crossed the banks' pin edges, where detailed routing stayed at 44 to 66 Metal4
# shorts to the banks' supply pins (runs/isb_core-eco-11.rst).
set ::env(MATCH_CELL_FOOTPRINT) 0
repair_design -verbose
legalize
# Each repair step runs a second time on the nets that legalization lengthened: in
# isb_core-eco-3 it moved 450 of slew repair's buffers over 50 um, and the slew and load
# misses at sign-off (6.743 ns, 791 fF) were on such nets.
report_step "after the first slew, capacitance and fanout repair"
repair_design -verbose
legalize
report_step "after slew, capacitance and fanout repair"

# No buffer is removed: removing one merges two nets' global routes, and with the
# incremental route open the merge stopped the eleventh pass's first round (GRT-0703,
# no segment at the pin position, after two removals).
repair_timing -setup -setup_margin 0.3 -skip_buffer_removal -verbose
legalize
report_step "after the first setup repair"
repair_timing -setup -setup_margin 0.3 -skip_buffer_removal -verbose
legalize
report_step "after setup repair"

repair_timing -hold -hold_margin 0.1 -setup_margin 0.3 -verbose
legalize
check_placement -verbose
foreach inst $clock_cells {
    $inst setPlacementStatus PLACED
}
report_step "after hold repair"

# nets of every new, resized or moved cell lose their wires
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Buffers that repair puts on a routed net can leave it a diagonal joint, which the
# router refuses (DRT-1010): such nets lose their wires too.
set decoder [odb::dbWireDecoder]
set diagonal 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set last ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
            || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
            set last ""
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne "" && [lindex $point 0] != [lindex $last 0] && [lindex $point 1] != [lindex $last 1]} {
                dict set touched [$net getName] $net
                odb::dbWire_destroy $wire
                incr diagonal
                break
            }
            set last $point
        }
    }
}
puts "eco: [dict size $touched] nets to route again, $diagonal of them for a diagonal joint"
# With overflow left after the dirty nets, the incremental router would destroy the
# wires of every net through each congested cell and route them again, up to 31
# rounds (the fourth pass ran 83 minutes so). The overflow is left to detailed routing
# instead, and reported here, with a map of where it lies.
global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/${eco_output}_congestion.rpt
# The last fill of the block goes in here, before the router, so it takes decap cells
# first: their Activ brings isb_core's device density up to the kit's 25% in every
# window (AFil.g2 read 23.2 to 24.6% in three windows of the chip with plain fill
# cells, runs/isb_chip-drc-3.rst), and the router sees their Metal1.
set fill_masters {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_masters
global_connect

# global_connect skips dont_touch cells, which left the htx spine and the DDR cells'
# 176 supply pins on no net (grid check of isb_core-signoff-3)
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set tied 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[dict exists $supplies $type] && [$iterm getNet] eq "NULL"} {
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm connect [dict get $supplies $type]
            $inst setDoNotTouch $kept
            incr tied
        }
    }
}
puts "eco: $tied supply pins of dont_touch cells connected"

# The database and guides ahead of the router are kept, so that a detailed route that
# does not converge can be studied and run again on its own, and the router reports
# its violations every five iterations.
write_db $::env(RESULTS_DIR)/${eco_output}_pre_route.odb
write_guides $::env(RESULTS_DIR)/${eco_output}_pre_route.guide
detailed_route -output_drc $::env(REPORTS_DIR)/${eco_output}_drc.rpt -drc_report_iter_step 5 \
    -droute_end_iter 64 -verbose 1

# Antenna rounds as after detailed routing (drt_antennas.tcl), with the same fill. The
# global router saves the diode nets' guides marked congested, since the incremental
# route left overflow to the detailed router, and the detailed router then refuses to
# start (DRT-0352), so those guides are written again unmarked.
proc unmark_congested_guides {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set guides [$net getGuides]
        set congested 0
        foreach guide $guides {
            if {[$guide isCongested]} {
                set congested 1
                break
            }
        }
        if {!$congested} continue
        set boxes {}
        foreach guide $guides {
            lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                [$guide isConnectedToTerm] [$guide isJumper]]
            odb::dbGuide_destroy $guide
        }
        foreach entry $boxes {
            lassign $entry layer via_layer box connected jumper
            set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
            $guide setIsConnectedToTerm $connected
            $guide setIsJumper $jumper
        }
        incr count
    }
    puts "eco: guides of $count nets marked congested written again unmarked"
}
source $::env(CORE_FLOW_DIR)/dont_touch_nets.tcl
release_dont_touch_nets eco
for {set round 1} {$round <= 2} {incr round} {
    set violations [check_antennas]
    puts "eco: antennas after detailed routing, round $round: $violations nets"
    if {$violations == 0} {
        break
    }
    remove_fillers
    repair_antennas
    filler_placement $fill_masters
    global_connect
    check_placement -verbose
    unmark_congested_guides
    detailed_route -output_drc $::env(REPORTS_DIR)/${eco_output}_drc_antenna_$round.rpt \
        -droute_end_iter 64 -verbose 1
}
hold_dont_touch_nets eco
check_antennas -report_file $::env(REPORTS_DIR)/${eco_output}_antennas.log
set decaps 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        incr decaps
    }
}
puts "eco: $decaps decap cells in the fill"

# The database is written before extraction. Extraction orders every net's wire anew
# into paths with turns, which drops the router's minimum-area patches (40,830 M2.d to
# M4.d markers at the first pass's DRC), and the router reads a turn into an extended
# point as a diagonal wire (DRT-1010 at the SRAM pins).
write_db $::env(RESULTS_DIR)/$eco_output.odb

# Extraction as sign-off makes it: the kit's rules, nominal capacitance at typical, and
# at each other corner the capacitance unit of sign-off's own file for it (1.12 pF at
# slow, 0.88 pF at fast). Read as nominal, the slow corner was 11% light.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$eco_output.spef

dict for {scene reference} $signoff_spef {
    set file [open $reference]
    while {[gets $file line] >= 0 && ![regexp {^\*C_UNIT\s} $line]} {}
    close $file
    if {![regexp {^\*C_UNIT\s} $line]} {
        error "eco: $reference gives no capacitance unit"
    }
    set scaled $::env(RESULTS_DIR)/${eco_output}_$scene.spef
    set nominal [open $::env(RESULTS_DIR)/$eco_output.spef]
    set out [open $scaled w]
    while {[gets $nominal text] >= 0} {
        if {[regexp {^\*C_UNIT\s} $text]} {
            puts $out $line
            break
        }
        puts $out $text
    }
    fcopy $nominal $out
    close $nominal
    close $out
    puts "eco: $scene corner read with [string trim $line]"
    read_spef -corner $scene $scaled
}

report_step "after the ECO, forwarded outputs aside"
unset_path_exceptions -to $forwarded_outputs
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 1 -format end
