# htx DDR cells: sizes that centre each output's window at the chip pins
#
# After structure 4 (isb_core-eco5) the tenth pass reads at the chip pins, at slow,
# setup +0.036 ns and hold -0.025 ns through isb_core's timing view: against the
# rising edge most data bits and the markers come up to 0.02 ns early, against the
# falling edge the markers up to 0.025 ns early (runs/isb_core-htx-structures.rst).
# Each line below changes one cell's size in place, so that no wire moves but the
# cell's own. The sizes were chosen with scripts/htx_whatif.tcl on eco5's own
# extraction, the chip figures estimated output by output from the offset between
# the two levels:
#   - htx_clk's rise register as sdfrbpq_1, whose shorter CK to Q brings htx_clk's
#     rising edge earlier;
#   - a data pair's leaf buffer as buf_4, whose slower rising output holds its rise
#     register back by about 0.034 ns and its fall register by about 0.002 ns (not on
#     htx_data[9] and [14]), and its fall register's inverter as inv_1, about 0.02 ns
#     later (not on htx_data[4], [7], [9], [12] and [14]);
#   - htx_data[9]'s repeater as buf_8, later on both edges;
#   - the markers' leaf buffers as buf_2 and their fall inverters as inv_1 (not on
#     htx_mark[1]), and the repeaters of htx_mark[1] to [3] as buf_8.
set trim_sizes {}
lappend trim_sizes {u_htx_ddr.u_clk.rise_q$_DFF_PN0_} sg13g2_sdfrbpq_1
foreach bit {0 1 2 3 4 5 6 7 8 10 11 12 13 15} {
    lappend trim_sizes htx_spine_htx_data_${bit}_leaf sg13g2_buf_4
    if {$bit ni {4 7 12}} {
        lappend trim_sizes htx_spine_htx_data_${bit}_inverter sg13g2_inv_1
    }
}
lappend trim_sizes htx_spine_htx_data_9_repeater sg13g2_buf_8
foreach bit {0 2 3} {
    lappend trim_sizes htx_spine_htx_mark_${bit}_leaf sg13g2_buf_2
    lappend trim_sizes htx_spine_htx_mark_${bit}_inverter sg13g2_inv_1
}
foreach bit {1 2 3} {
    lappend trim_sizes htx_spine_htx_mark_${bit}_repeater sg13g2_buf_8
}

set trim_block [ord::get_db_block]
foreach {name master_name} $trim_sizes {
    set inst [$trim_block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "htx_trim: no cell $name or master $master_name"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
}
puts "htx_trim: [expr {[llength $trim_sizes] / 2}] cells resized"
