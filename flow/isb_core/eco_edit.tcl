# An ECO round of named edits on the routed isb_core, made by the last round's script
#
# ECO_EDIT names a Tcl file of edits in flow/isb_core. They are made where the last
# round's script (eco_last.tcl) makes its own, right after global routing turns
# incremental, so that its record of every cell's state before the edits, legalization
# of only the new and resized cells, routing of only the nets whose pins changed,
# antenna repair and extraction as sign-off makes it carry them too. Its hold repair
# runs only on a hold miss, as in eco_htx.tcl, whose hooks these are.
rename global_route eco_edit_global_route
proc global_route {args} {
    eco_edit_global_route {*}$args
    if {"-start_incremental" in $args} {
        uplevel #0 [list source $::env(CORE_FLOW_DIR)/$::env(ECO_EDIT)]
    }
}
rename repair_timing eco_edit_repair_timing
proc repair_timing {args} {
    set misses [sta::endpoint_violation_count min]
    puts "eco_edit: $misses hold endpoints violated after the edits"
    if {$misses > 0} {
        error "eco_edit: hold misses after the edits, and repair_timing can't run here"
    }
}
source $::env(CORE_FLOW_DIR)/eco_last.tcl
