# Ahead of the clock tree
source $::env(CORE_FLOW_DIR)/gate_buffers.tcl
source $::env(CORE_FLOW_DIR)/clock_regions.tcl
source $::env(CORE_FLOW_DIR)/htx_spine.tcl

# The test-clock muxes stay single. The tree builder clones a non-buffer cell whose
# sinks lie in clusters far apart (CTS-0010, clonenet_1_spi_clk_int in isb_core-grt-4),
# which put the SPI shift register on two clock drivers with no lockup latch between
# them in scan chain 3. It leaves a driver that is fixed in place alone, so the muxes
# are FIRM for the tree and PLACED again after it (cts.tcl).
set ::test_clock_muxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_clk_rst.*_mux.u_mux [$inst getName]]} {
        lappend ::test_clock_muxes $inst
        $inst setPlacementStatus FIRM
    }
}
if {[llength $::test_clock_muxes] != 3} {
    error "pre_cts: [llength $::test_clock_muxes] test-clock muxes found, 3 expected"
}
puts "pre_cts: test-clock muxes held for the tree: [lmap inst $::test_clock_muxes {$inst getName}]"
