# Flat timing of isb_chip across both levels, one corner and mode per sta session

source [file dirname [info script]]/flat_setup.tcl

set failures {}

proc judge {name passed text} {
    global failures
    if {$passed} {
        puts [format "PASS %-28s %s" $name $text]
    } else {
        puts [format "FAIL %-28s %s" $name $text]
        lappend failures $name
    }
}

proc is_number {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc has_loads {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return 1
    }
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            incr loads
        }
    }
    $pins finish
    return [expr {$loads > 0}]
}

proc port_to_pad {name} {
    set driver [sta::find_pin $name]
    if {$driver eq "NULL"} {
        return 0
    }
    set pads 0
    set others 0
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_top_level_port]} {
            continue
        }
        set instance [get_full_name [$pin instance]]
        set cell [get_property [$pin instance] ref_name]
        if {[$pin port_name] eq "pad"
            && ([string match u_pad_* $instance] && [string match sg13g2_IOPad* $cell]
                || [string match IO_BOND_u_pad_* $instance] && $cell eq "bondpad_70x70")} {
            incr pads
        } else {
            incr others
        }
    }
    $pins finish
    return [expr {$pads > 0 && $others == 0}]
}

puts "flat timing of isb_chip, mode $mode, corner $corner"
puts "netlists: $::env(CHIP_NETLIST) with $::env(CORE_NETLIST) at u_core"
puts "parasitics: $chip_spef, $core_spef at u_core"

# parasitics
#
# Every driver that has a load must be annotated. Drivers with no load (the tree's
# load cells) are left out of the count. A chip pin sits on Metal5 inside its bond
# pad, so its net to the pad cell has no wire and nothing is extracted for it. Such
# an unannotated net is counted apart when it joins only chip pins and the pad pins
# of the pad cells and their bond pads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set partial {}
set pad_nets {}
set list missing
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) partially} $line]} {
        set list partial
    } elseif {![regexp {^ (\S+)$} $line -> name] || ![has_loads $name]} {
        continue
    } elseif {$list eq "missing" && [port_to_pad $name]} {
        lappend pad_nets $name
    } else {
        lappend $list $name
    }
}
if {![regexp {Found \d+ unannotated} $annotation]} {
    judge parasitics 0 "no annotation report"
} else {
    judge parasitics [expr {[llength $missing] + [llength $partial] == 0}] \
        "[llength $missing] loaded drivers unannotated, [llength $partial] partially,\
         [llength $pad_nets] port-to-pad nets without wires\
         [join [lrange [concat $missing $partial] 0 3] {, }]"
}

# overall
report_worst_slack -max
report_worst_slack -min
report_tns
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
set hold_total [sta::total_negative_slack -min]
foreach {name value total} [list setup $setup $setup_total hold $hold $hold_total] {
    if {![is_number $value]} {
        judge $name 0 "no slack was found ($value)"
    } else {
        judge $name [expr {$value >= 0}] [format "worst %.3f ns, total %.3f ns" $value $total]
    }
}
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# Each edge's paths are found by their capturing clock edge. The data's place in the
# window is its arrival at the pin less the htx_clk edge's arrival at its own pin.
# The next search frees the paths, so each is read into {slack offset endpoint} at once.
proc edge_paths {delay clock edge args} {
    set found [find_timing_paths {*}$args -${edge}_to [get_clocks $clock] -path_delay $delay \
                   -group_path_count 1000 -endpoint_path_count 1]
    set paths {}
    foreach path $found {
        if {[$path is_unconstrained]} {
            continue
        }
        set clock_arrival [expr {[[$path target_clk_edge] time] + [$path target_clk_delay]}]
        lappend paths [list [sta::time_sta_ui [$path slack]] \
                           [sta::time_sta_ui [expr {[$path data_arrival_time] - $clock_arrival}]] \
                           [get_full_name [$path pin]]]
    }
    return $paths
}

proc worst {paths} {
    return [lindex [lsort -real -index 0 $paths] 0]
}

if {$mode eq "func"} {
    # htx output window at the chip pins
    set htx_outputs [get_ports {htx_data[*] htx_mark[*]}]
    foreach edge {rise fall} {
        set late [edge_paths max htx_clk $edge]
        set early [edge_paths min htx_clk $edge]
        if {[llength $late] != [llength $htx_outputs] || [llength $early] != [llength $htx_outputs]} {
            judge "htx window $edge" 0 "[llength $late] setup and [llength $early] hold paths for [llength $htx_outputs] outputs"
            continue
        }
        set offsets [lmap path [concat $late $early] {lindex $path 1}]
        lassign [worst $late] setup_slack - setup_pin
        lassign [worst $early] hold_slack - hold_pin
        judge "htx window $edge" [expr {$setup_slack >= 0 && $hold_slack >= 0}] \
            [format "data %+.3f to %+.3f ns from htx_clk, setup slack %.3f (%s), hold slack %.3f (%s)" \
                 [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
                 $setup_slack $setup_pin $hold_slack $hold_pin]
    }

    # lrx capture, each register by the lrx_clk edge that clocks it
    set lrx_inputs [get_ports {lrx_data[*] lrx_ctl[*]}]
    foreach edge {rise fall} {
        set late [edge_paths max lrx_clk $edge -from $lrx_inputs]
        set early [edge_paths min lrx_clk $edge -from $lrx_inputs]
        if {![llength $late] || ![llength $early]} {
            judge "lrx capture $edge" 0 "no path from the link inputs"
            continue
        }
        lassign [worst $late] setup_slack - setup_pin
        lassign [worst $early] hold_slack - hold_pin
        judge "lrx capture $edge" [expr {$setup_slack >= 0 && $hold_slack >= 0}] \
            [format "%d registers, setup slack %.3f (%s), hold slack %.3f (%s)" [llength $late] \
                 $setup_slack $setup_pin $hold_slack $hold_pin]
    }
    report_checks -to [get_clocks htx_clk] -path_delay min_max -format full_clock_expanded
    report_checks -from $lrx_inputs -path_delay min_max -format full_clock_expanded
}

if {[llength $failures]} {
    puts "flat timing $mode $corner: FAIL ([join $failures {, }])"
    exit 1
}
puts "flat timing $mode $corner: PASS"
