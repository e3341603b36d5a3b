# isb_core's timing at one corner on a routed database, after optional edits
#
# Reads the Liberty files in LIBS, the database ODB and its extraction SPEF, then the
# SDC files in SDC. An EDIT script may change the netlist first, before the extraction
# is read: the nets that it lists in shift_feed_nets keep placement estimates, every
# net in the extraction gets its parasitics. Prints the worst setup slack of each
# output port, the worst setup and hold slack of all endpoints, and the path of the
# worst output with its clock expanded.
#   LIBS    Liberty files of one corner (standard cells and the SRAM)
#   ODB     the database (a sign-off run's layout/final.odb, or an ECO round's output)
#   SPEF    its extraction at that corner
#   SDC     SDC files, read in order
#   CORNER  the corner's name, for the report
#   EDIT    optional, a Tcl file of edits (flow/isb_core/shift_feed.tcl)
suppress_message STA 1212
suppress_message ORD 2056
foreach variable {LIBS ODB SPEF SDC CORNER} {
    if {![info exists ::env($variable)]} {
        error "shift_whatif: $variable is not set"
    }
}
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set shift_feed_nets {}
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}
set spef $::env(SPEF)
if {![file exists $spef]} {
    error "shift_whatif: no extraction $spef"
}
# placement estimates for every net first, then the extraction over them (as the ECO
# rounds read it), so that only the nets that the edits made keep their estimates
if {[llength $shift_feed_nets]} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
if {[llength $shift_feed_nets]} {
    puts "shift_whatif: [llength $shift_feed_nets] nets of the edits keep their placement estimates"
}
set ::clock_tree_built 1
foreach file $::env(SDC) {
    source $file
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

set outputs [all_outputs]
if {![llength $outputs]} {
    error "shift_whatif: no output port"
}
# a port that carries a generated clock (bc_clk) has no budget of its own
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set missed 0
set timed 0
foreach port $outputs {
    if {[get_full_name $port] in $clock_ports} continue
    incr timed
    set slack [get_property $port slack_max]
    if {$slack eq "" || $slack > 1e20} {
        puts [format "shift_whatif: %-14s no setup check" [get_full_name $port]]
        continue
    }
    if {$slack < 0} {
        incr missed
    }
    puts [format "shift_whatif: %-14s setup %+.3f" [get_full_name $port] $slack]
}
puts "shift_whatif: $missed of $timed outputs miss setup"
puts [format "shift_whatif: %d setup and %d hold endpoints violated at %s" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] $corner]
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "shift_whatif: no $check path"
    }
    set end [lindex $ends 0]
    puts [format "shift_whatif: worst %s at %s %+.3f to %s" $check $corner \
        [expr {[$end slack] * 1e9}] [get_full_name [[$end vertex] pin]]]
}
puts "shift_whatif: worst output path"
report_checks -to $outputs -path_delay max -format full_clock_expanded -digits 3
