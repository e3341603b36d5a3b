# Timing ECO on the routed isb_core, with extracted parasitics
#
# Repair runs on the flow's constraints at both corners, with the forwarded outputs set
# aside as in cts.tcl. Every net whose pins were added, resized or moved loses its
# wires and is routed again; the rest of the routing stays.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
read_sdc $::env(CORE_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_4_eco.spef
    read_spef $::env(RESULTS_DIR)/5_4_eco.spef
}

source $::env(CORE_FLOW_DIR)/corner_slack.tcl

# sign-off's own parasitics of the routed database. The flow's extraction would drop the
# router's minimum-area patches from the wires that the ECO keeps.
if {![info exists ::env(ECO_SPEF_DIR)] || $::env(ECO_SPEF_DIR) eq ""} {
    error "eco: ECO_SPEF_DIR names no folder of sign-off parasitics"
}
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
set forwarded_outputs [get_ports {htx_data[*] htx_mark[*] bc_data[*] bc_ctl}]
set_false_path -to $forwarded_outputs
report_corner_slack "routed, forwarded outputs aside"

# cells before the repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

remove_fillers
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
    lassign [$port_buffer getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "eco: scan_out\[$chain\] gated by test_mode"
}

# Repair reads sign-off's parasitics, and a net that it changes has none until the
# router has run (EST-0027: wire load models). Hold repair put a 0.7 ns delay cell on
# the register read mux, a path that sign-off then missed by 0.774 ns while the ECO's
# own extraction, whose wires carry about 10% less capacitance than sign-off's slow
# corner, read +0.008 ns. Both repairs keep 0.3 ns of setup, as after the tree, and
# slew and load are repaired with the tree's margins (cts.tcl).
set ::env(MATCH_CELL_FOOTPRINT) 0
set_max_transition 1.0 [current_design]
set_max_capacitance 0.2 [current_design]
repair_design -verbose
set_max_transition 10.0 [current_design]
set_max_capacitance 10.0 [current_design]
repair_timing -setup -setup_margin 0.3 -verbose
repair_timing -hold -hold_margin 0.1 -setup_margin 0.3 -verbose
detailed_placement
check_placement -verbose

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

# The router reads some of its own wires at SRAM pins back as diagonal (DRT-1010, seen
# on A_ADDR and A_DIN nets after hold repair), so every SRAM net is routed again too.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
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
global_route -end_incremental
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas in the same session: read back from the database, the router's wires at the
# SRAM pins stop it with DRT-1010 again.
source $::env(CORE_FLOW_DIR)/drt_antennas.tcl
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# The database is written before extraction, which drops the router's minimum-area
# patches from the wires (the sign-off run's DRC found 40,830 M2.d to M4.d markers on
# a database written after it).
write_db $::env(RESULTS_DIR)/5_4_eco.odb

unset_path_exceptions -to $forwarded_outputs
extract
set_false_path -to $forwarded_outputs
report_corner_slack "after the ECO, forwarded outputs aside"
unset_path_exceptions -to $forwarded_outputs
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 1 -format end
