# Worst slack of each bank's request and return paths in the flat isb_chip, one corner

source [file dirname [info script]]/flat_setup.tcl

proc worst_slack {delay args} {
    set slack ""
    foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
        if {![$path is_unconstrained] && ($slack eq "" || [$path slack] < $slack)} {
            set slack [$path slack]
        }
    }
    if {$slack eq ""} {
        return ""
    }
    return [format %.3f [sta::time_sta_ui $slack]]
}

set output [open $::env(OUTPUT) w]
puts $output "bank\trequest_setup_ns\trequest_hold_ns\treturn_setup_ns\treturn_hold_ns"
set missing 0
foreach channel {0 1} {
    foreach slot {0 1 2 3} {
        set bank [expr {4 * $channel + $slot}]
        set name "u_core/u_buffer.g_channel\[$channel\].g_bank\[$slot\].u_bank.u_sram.u_macro"
        set macro [sta::find_instance $name]
        if {$macro eq "NULL"} {
            puts "ERROR bank $bank: no instance $name"
            exit 1
        }

        # request pins, every input but the clock; return pins, A_DOUT
        set requests {}
        set returns {}
        foreach pin [get_pins -of_objects $macro] {
            set port [get_property $pin lib_pin_name]
            if {[get_property $pin direction] eq "input" && $port ne "A_CLK"} {
                lappend requests $pin
            } elseif {[string match A_DOUT* $port]} {
                lappend returns $pin
            }
        }

        set slacks [list [worst_slack max -to $requests] [worst_slack min -to $requests] \
                         [worst_slack max -through $returns] [worst_slack min -through $returns]]
        if {"" in $slacks} {
            puts "ERROR bank $bank: a request or return path has no slack ($slacks)"
            incr missing
        }
        puts $output "$bank\t[join $slacks \t]"
        puts "bank $bank $corner: request setup [lindex $slacks 0] hold [lindex $slacks 1], return setup [lindex $slacks 2] hold [lindex $slacks 3] ns"
    }
}
close $output
if {$missing} {
    exit 1
}
