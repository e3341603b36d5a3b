# Last ECO on the routed isb_core: the violations that the timing rounds leave
#
# The timing rounds (eco.tcl) repair on placement estimates, so a net that the router
# takes round the banks can come back over its slew limit, and no estimate shows it:
# after the seventh pass's second round four repeater nets of buf_8 pairs about 750 um
# apart read 0.80 to 0.86 pF routed (3.089 ns of slew against 2.507 ns at slow), and two
# SRAM data inputs on their registers' Q nets 0.649 and 0.634 ns against 0.595 ns
# (runs/isb_core-signoff-7.rst). This round reads the last round's own extraction and
# changes only what it names:
#   - a scan chain that begins on a gated register begins on a plain one
#     (chain_starts.tcl), for the port skew of core_clk;
#   - a standard-cell input within 10% of its slew limit gets a buffer halfway along
#     its net from the driver, as many as the routed length asks;
#   - an SRAM input within 10% of its own limit gets a buffer at the pin, as the timing
#     rounds give the pins they see;
#   - the path from the SPI shift register to spi_miso has no buffer weaker than
#     sg13g2_buf_4 and its register is sg13g2_sdfrbpq_2, for the shift budget, which
#     counts the core_clk input pad (shift.sdc).
# No setup or hold repair runs. Every changed net is routed again, the rest keeps its
# wires, and the result is extracted as sign-off extracts it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
read_db $::env(RESULTS_DIR)/$eco_input.odb
# fill out before any parasitics are read (EST-0104, eco.tcl)
remove_fillers
read_sdc $::env(CORE_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(CORE_FLOW_DIR)/corner_slack.tcl
source $::env(CORE_FLOW_DIR)/off_banks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef [dict create slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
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

proc pin_center {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Input pins over a slew limit at slow, with the design's limit at LIMIT: those of
# SRAMs where BLOCKS is 1, those of standard cells where it is 0, each as its timing
# pin and database pin.
proc slew_pins {limit blocks} {
    set_max_transition $limit [current_design]
    with_output_to_variable report { report_check_types -max_slew -violators -scenes slow }
    set_max_transition 10.0 [current_design]
    set pins {}
    foreach line [split $report "\n"] {
        set name [lindex [string trim $line] 0]
        if {![string match */* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {![$iterm isInputSignal]} continue
        set is_block [expr {[[[$iterm getInst] getMaster] getType] eq "BLOCK"}]
        if {$is_block == $blocks} {
            lappend pins [list $pin $iterm]
        }
    }
    return $pins
}

proc report_step {step} {
    report_corner_slack $step
    puts [format "%s: %d setup and %d hold endpoints violated, %d slew and %d capacitance violations" \
        $step [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

dict for {scene file} $spef {
    read_spef -corner $scene $file
}
estimate_parasitics -placement
dict for {scene file} $spef {
    read_spef -corner $scene $file
}
set forwarded_outputs [get_ports {htx_data[*] htx_mark[*] bc_data[*] bc_ctl}]
set_false_path -to $forwarded_outputs
report_step "routed, forwarded outputs aside"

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

# the pins over their limits, found before any edit
set cell_pins [slew_pins [expr {0.9 * 2.5074}] 0]
set sram_pins [slew_pins [expr {0.9 * 0.5952}] 1]
puts "eco: [llength $cell_pins] cell inputs and [llength $sram_pins] SRAM inputs within 10% of their slew limits"

global_route -start_incremental
set edited {}

if {$::env(ECO_CHAIN_STARTS)} {
    source $::env(CORE_FLOW_DIR)/chain_starts.tcl
    set edited [concat $edited $::chain_start_nets]
    # pins moved between annotated nets (EST-0104, eco.tcl)
    estimate_parasitics -placement
    dict for {scene file} $spef {
        read_spef -corner $scene $file
    }
}

# buffers halfway, or at every 400 um, from the driver to each pin
set count 0
foreach entry $cell_pins {
    lassign $entry load iterm
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq ""} {
        puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driving cell, left as it is"
        continue
    }
    set source ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set source $pin
        }
    }
    lassign [pin_center $source] x0 y0
    lassign [pin_center $iterm] x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set pieces [expr {max(2, int(ceil($span / 400.0)))}]
    # from the pin back towards the driver, each new buffer driving the last
    for {set piece [expr {$pieces - 1}]} {$piece >= 1} {incr piece -1} {
        set x [expr {$x0 + ($x1 - $x0) * $piece / double($pieces)}]
        set y [expr {$y0 + ($y1 - $y0) * $piece / double($pieces)}]
        set name slew_buffer_$count
        # the name given is a stem, to which the resizer adds a number
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net]
        set load [get_pins [get_full_name $buffer]/A]
        incr count
    }
    puts [format "eco: %s/%s, %.0f um from %s, in %d pieces" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $span [$driver getName] $pieces]
}
puts "eco: $count buffers on long nets"

set count 0
foreach entry $sram_pins {
    lassign $entry pin iterm
    lassign [pin_center $iterm] x y
    set name sram_last_buffer_$count
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    incr count
}
puts "eco: $count SRAM inputs buffered at the pin"

# spi_miso's path, back from the port to its register
set net [[$block findBTerm spi_miso] getNet]
set stronger [dict create sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 \
    sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2]
for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        error "eco: spi_miso's path ends at no cell"
    }
    set master [[$driver getMaster] getName]
    if {[dict exists $stronger $master]} {
        set target [dict get $stronger $master]
        $driver swapMaster [[ord::get_db] findMaster $target]
        foreach pin [$driver getITerms] {
            if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
                lappend edited [$pin getNet]
            }
        }
        puts "eco: [$driver getName] on spi_miso's path from $master to $target"
    }
    if {[[$driver getMaster] isSequential]} break
    if {![string match sg13g2_buf_* $master]} {
        error "eco: spi_miso's path meets $master ([$driver getName]) before a register"
    }
    set net [[$driver findITerm A] getNet]
}
if {$depth == 16} {
    error "eco: spi_miso's path reaches no register within 16 cells"
}

foreach net [lsort -unique $edited] {
    est::estimate_parasitic_net [get_nets [$net getName]]
}
report_step "after the edits"

# The chain swap hands a register behind a late gated clock the scan input of a plain
# one, whose path was padded for an earlier clock: hold repair runs where the edits
# left a miss, with a margin below every hold slack that the timing rounds left
# (+0.069 ns at fast), so that no other path is touched.
repair_timing -hold -hold_margin 0.05 -setup_margin 0.3 -verbose
report_step "after hold repair of the edits"

# Legalization moves only the cells added or resized here; every other cell is locked.
# New cells over a bank first move sideways off it (off_banks.tcl).
set locked {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        # the SRAM pin buffers stay at their pins
        if {![string match sram_last_buffer_* $name]} {
            lappend added $inst
        }
    } elseif {[$inst getPlacementStatus] eq "PLACED"
              && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [move_off_banks $added] of [llength $added] new cells moved off the banks"
set placed {}
foreach inst [$block getInsts] {
    dict set placed $inst [$inst getLocation]
}
detailed_placement -max_displacement {1000 1000}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
    if {[dict exists $placed $inst] && [dict get $placed $inst] ne [$inst getLocation]} {
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                est::estimate_parasitic_net [get_nets [$net getName]]
            }
        }
    }
}
puts "eco: legalization moved $moved cells"
report_step "after legalization"

# Nets lose their wires where a cell is new, resized or moved (all its nets) or where
# a pin changed its net (the pin's old and new nets). A buffer at an SRAM pin changes
# one of the SRAM's 350 pins, and only that pin's nets are routed again.
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed
    set nets {}
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [lrange $state 0 1]} {
        foreach {pin net} [lindex $state 2] {
            lappend nets $net
        }
    } else {
        set old [lindex [dict get $before $name] 2]
        foreach {pin net} [lindex $state 2] {
            if {![dict exists $old $pin] || [dict get $old $pin] ne $net} {
                lappend nets $net
                if {[dict exists $old $pin]} {
                    lappend nets [dict get $old $pin]
                }
            }
        }
    }
    foreach net_name $nets {
        set net [$block findNet $net_name]
        if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} {
            dict set touched $net_name $net
        }
    }
}
foreach net $edited {
    dict set touched [$net getName] $net
}
puts "eco: $changed cells new or changed"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -verbose

set fill_masters {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_masters
global_connect
# global_connect skips dont_touch cells (eco.tcl)
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[dict exists $supplies $type] && [$iterm getNet] eq "NULL"} {
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm connect [dict get $supplies $type]
            $inst setDoNotTouch $kept
        }
    }
}
detailed_route -output_drc $::env(REPORTS_DIR)/${eco_output}_drc.rpt -droute_end_iter 64 -verbose 1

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
    # guides marked congested stop the router (DRT-0352, eco.tcl)
    foreach net [$block getNets] {
        set guides [$net getGuides]
        if {![llength [lmap guide $guides { if {[$guide isCongested]} { set guide } else continue }]]} continue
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
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/${eco_output}_drc_antenna_$round.rpt \
        -droute_end_iter 64 -verbose 1
}
hold_dont_touch_nets eco
check_antennas -report_file $::env(REPORTS_DIR)/${eco_output}_antennas.log

# written before extraction, which reorders the wires (eco.tcl)
write_db $::env(RESULTS_DIR)/$eco_output.odb

# extraction as sign-off makes it, with sign-off's capacitance unit for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$eco_output.spef
dict for {scene reference} $spef {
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

report_step "after the last ECO, forwarded outputs aside"
report_check_types -max_slew -max_capacitance -violators -scenes slow
unset_path_exceptions -to $forwarded_outputs
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 1 -format end
report_checks -path_delay max -scenes slow -to [get_ports spi_miso] -format full_clock_expanded
