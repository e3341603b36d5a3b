# Antenna repair after detailed routing
#
# The fill cells that went in before routing leave no room for diodes, so they come out
# for each round and go back in before the nets are routed again. Two rounds at most.
source $::env(CORE_FLOW_DIR)/dont_touch_nets.tcl
release_dont_touch_nets "detailed route"
for {set round 1} {$round <= 2} {incr round} {
    set violations [check_antennas]
    puts "antennas after detailed routing, round $round: $violations nets"
    if {$violations == 0} {
        break
    }
    remove_fillers
    repair_antennas
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_antenna_$round.rpt \
        -droute_end_iter 64 -verbose 1
}
hold_dont_touch_nets "detailed route"
