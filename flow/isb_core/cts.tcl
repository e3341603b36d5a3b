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

# The forwarded clocks leave through the buf_1 that every port got, which the tree
# builder and repair leave alone on a clock net. Their data ports have buf_8 drivers.
foreach port {bc_clk htx_clk} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $port] -filter "direction == output"]]
    replace_cell $driver sg13g2_buf_8
}
estimate_parasitics -placement
report_corner_slack "after the SRAM gates and port drivers"

# htx DDR registers' clock arrivals evened out ahead of repair
source $::env(CORE_FLOW_DIR)/htx_skew.tcl
balance_htx_clocks
report_corner_slack "after the htx clock balance"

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

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# after repair
report_corner_slack "after repair"
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 1 -format end
report_design_area
