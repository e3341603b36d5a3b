# ECO round for the htx DDR cells (structure 4, htx_structure4.tcl) on the routed isb_core
#
# It is the last round's script (eco_last.tcl) with these edits added where that script
# makes its own, right after global routing turns incremental: the same record of every
# cell's state before the edits, legalization of only the new and resized cells,
# routing of only the nets whose pins changed, antenna repair and extraction as
# sign-off makes it carry them too.
rename global_route eco_htx_global_route
proc global_route {args} {
    eco_htx_global_route {*}$args
    if {"-start_incremental" in $args} {
        uplevel #0 [list source $::env(CORE_FLOW_DIR)/htx_structure4.tcl]
    }
}
# The script's hold repair stops in the timer (an assertion in RequiredVisitor, in the
# first trial of this round) once the DDR cells have changed, as repair_timing can
# where a clock is the data. It runs only if the edits left a hold miss; the timer's
# own count is printed first, and a miss stops the round.
rename repair_timing eco_htx_repair_timing
proc repair_timing {args} {
    set misses [sta::endpoint_violation_count min]
    puts "eco_htx: $misses hold endpoints violated after the edits"
    if {$misses > 0} {
        error "eco_htx: hold misses after the htx edits, and repair_timing can't run here"
    }
}
source $::env(CORE_FLOW_DIR)/eco_last.tcl
