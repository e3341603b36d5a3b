# Clock arrivals of the htx DDR registers, evened out after the tree is built
#
# The 21 DDR cells of htx (two registers each) stand along 1.7 mm of the right edge and
# the top corner, and the tree reached them from different branches: at the slow corner
# their clock arrived over a spread of 0.28 ns (htx_clk's own cell earliest, the marks
# latest), which took the htx window at the pins to -0.119 ns setup and -0.069 ns hold.
# Each register whose clock arrives early gets buffers on its own clock pin until it is
# within htx_skew_step of the latest one. Sourced by cts.tcl, with the tree's
# parasitics estimated and only the slow corner's arrivals read.

proc htx_ddr_clock_pins {} {
    set pins {}
    foreach pattern {u_htx_ddr.g_data*.u_data.*_q*/CLK u_htx_ddr.g_mark*.u_mark.*_q*/CLK u_htx_ddr.u_clk.*_q*/CLK} {
        foreach pin [get_pins -quiet $pattern] {
            lappend pins $pin
        }
    }
    if {[llength $pins] != 42} {
        error "htx_skew: [llength $pins] DDR register clock pins, 42 expected"
    }
    return $pins
}

# clock latency of a register, counted from the hclk edge that clocks it
proc htx_latency {pin} {
    set half [expr {[get_property [get_clocks hclk] period] / 2.0}]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        error "htx_skew: no clock arrival at [get_full_name $pin]"
    }
    return [expr {fmod($arrival, $half)}]
}

proc htx_spread {pins} {
    set latencies {}
    foreach pin $pins {
        lappend latencies [htx_latency $pin]
    }
    set latencies [lsort -real $latencies]
    return [list [lindex $latencies 0] [lindex $latencies end]]
}

proc balance_htx_clocks {{step 0.07} {rounds 10}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins [htx_ddr_clock_pins]
    lassign [htx_spread $pins] earliest latest
    puts [format "htx_skew: DDR register clock latency %.3f to %.3f ns before balancing" $earliest $latest]
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        set changed 0
        foreach pin $pins {
            if {$latest - [htx_latency $pin] <= $step} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            lassign [$inst getLocation] x y
            set net [get_nets -of_objects $pin]
            insert_buffer -buffer_cell sg13g2_buf_1 -net $net -load_pins $pin \
                -buffer_name htx_skew_$added -net_name htx_skew_${added}_net \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr added
            incr changed
        }
        estimate_parasitics -placement
        lassign [htx_spread $pins] earliest latest
        puts [format "htx_skew: round %d, %d buffers, latency %.3f to %.3f ns" $round $changed $earliest $latest]
        if {!$changed} break
    }
    puts "htx_skew: $added buffers on DDR register clock pins"
}
