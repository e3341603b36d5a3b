# htx DDR cells: sizes that centre each output's window at the chip pins
#
# After structure 4 (isb_core-eco5) the chip pins read, at slow, setup +0.020 ns and
# hold -0.027 ns through isb_core's timing view: against the rising edge the data came
# 0.03 to 0.07 ns early, against the falling edge the markers 0.03 to 0.04 ns early
# and htx_data[7] and [9] a little late (runs/isb_core-htx-structures.rst). Each line
# below changes one cell's size in place, all of them smaller than before, so that no
# wire moves but the cell's own:
#   - htx_clk's rise register as sdfrbpq_1, whose shorter CK to Q brings htx_clk's
#     rising edge about 0.018 ns earlier;
#   - a data pair's leaf buffer as buf_4, whose slower rising output holds its rise
#     register back by about 0.034 ns and its fall register by about 0.002 ns, and its
#     fall register's inverter as inv_1, about 0.02 ns later (not on htx_data[7] and [9]);
#   - a marker pair's leaf buffer as buf_2 (about 0.021 ns on the rising edge and
#     0.012 ns on the falling one) and its fall inverter as inv_1 (0.015 ns), and
#     htx_mark[1]'s repeater as buf_8, about 0.026 ns on both edges, with its
#     inverter kept at inv_2.
set trim_sizes {}
lappend trim_sizes {u_htx_ddr.u_clk.rise_q$_DFF_PN0_} sg13g2_sdfrbpq_1
foreach bit {0 1 2 3 4 5 6 8 10 11 12 13 14 15} {
    lappend trim_sizes htx_spine_htx_data_${bit}_leaf sg13g2_buf_4
    lappend trim_sizes htx_spine_htx_data_${bit}_inverter sg13g2_inv_1
}
foreach bit {0 1 2 3} {
    lappend trim_sizes htx_spine_htx_mark_${bit}_leaf sg13g2_buf_2
    lappend trim_sizes htx_spine_htx_mark_${bit}_inverter [expr {$bit == 1 ? "sg13g2_inv_2" : "sg13g2_inv_1"}]
}
lappend trim_sizes htx_spine_htx_mark_1_repeater sg13g2_buf_8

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
