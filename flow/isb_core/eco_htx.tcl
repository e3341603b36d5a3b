# ECO round for the htx DDR cells (structure 4, htx_structure4.tcl) on the routed isb_core
#
# It is the last round's script (eco_last.tcl) with these edits added where that script
# makes its own, right after global routing turns incremental: the same record of every
# cell's state before the edits, hold repair of what they change, legalization of only
# the new and resized cells, routing of only the nets whose pins changed, antenna
# repair and extraction as sign-off makes it carry them too.
rename global_route eco_htx_global_route
proc global_route {args} {
    eco_htx_global_route {*}$args
    if {"-start_incremental" in $args} {
        uplevel #0 [list source $::env(CORE_FLOW_DIR)/htx_structure4.tcl]
    }
}
source $::env(CORE_FLOW_DIR)/eco_last.tcl
