# Per-bank table: wire length of the request and return paths in isb_core, slack from the flat runs

proc input_file {variable} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        puts "ERROR cannot read $variable: [expr {[info exists ::env($variable)] ? $::env($variable) : {not set}}]"
        exit 1
    }
    return $::env($variable)
}

read_db [input_file CORE_ODB]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register {instance} {
    return [regexp {^sg13g2_(s?df|dlh|dll)} [[$instance getMaster] getName]]
}

proc is_tie {instance} {
    return [regexp {^sg13g2_tie} [[$instance getMaster] getName]]
}

# A net's routed length, or its half perimeter where it has no wire yet.
set estimated 0
proc net_length {net} {
    global dbu estimated
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        # routed length, segment by segment (the binding of dbWire getLength returns
        # no number)
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set length 0
        set last ""
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne ""} {
                    incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                }
                set last $point
            } elseif {$opcode != $odb::dbWireDecoder_VIA && $opcode != $odb::dbWireDecoder_TECH_VIA} {
                set last ""
            }
        }
        return [expr {double($length) / $dbu}]
    }
    incr estimated
    set box [$net getTermBBox]
    return [expr {double([$box dx] + [$box dy]) / $dbu}]
}

# Nets from the macro pins back to the registers that drive them (request) or on
# to the registers that they feed (return), through buffers, delay cells and logic.
proc path_nets {terms direction} {
    set nets {}
    set visited {}
    while {[llength $terms]} {
        set terms [lassign $terms term]
        set net [$term getNet]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        if {$direction eq "request"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [is_tie [$driver getInst]]} {
                continue
            }
            lappend nets $net
            if {![is_register [$driver getInst]]} {
                foreach input [[$driver getInst] getITerms] {
                    if {[$input isInputSignal]} {
                        lappend terms $input
                    }
                }
            }
        } else {
            lappend nets $net
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [$load getInst] eq [$term getInst] || [is_register [$load getInst]]} {
                    continue
                }
                foreach output [[$load getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend terms $output
                    }
                }
            }
        }
    }
    return $nets
}

proc read_slacks {path} {
    set slacks {}
    set stream [open $path]
    gets $stream
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 5} {
            puts "ERROR $path: unreadable row '$line'"
            exit 1
        }
        dict set slacks [lindex $fields 0] [lrange $fields 1 end]
    }
    close $stream
    return $slacks
}

set slow [read_slacks [input_file SLOW_SLACK]]
set fast [read_slacks [input_file FAST_SLACK]]

# banks, 4C+S for g_channel[C].g_bank[S]; the database escapes the brackets
set macros {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "RM_IHPSG13_1P_2048x64_c2_bm_bist"
        && [regexp {g_channel\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]} [$instance getName] -> channel slot]} {
        dict set macros [expr {4 * $channel + $slot}] $instance
    }
}
if {[lsort -integer [dict keys $macros]] ne {0 1 2 3 4 5 6 7}} {
    puts "ERROR banks found: [lsort -integer [dict keys $macros]]"
    exit 1
}

set rows {}
foreach bank {0 1 2 3 4 5 6 7} {
    set macro [dict get $macros $bank]
    if {![dict exists $slow $bank] || ![dict exists $fast $bank]} {
        puts "ERROR bank $bank: no slack in the flat runs"
        exit 1
    }

    set requests {}
    set returns {}
    foreach term [$macro getITerms] {
        set pin [[$term getMTerm] getName]
        if {[$term isInputSignal] && $pin ne "A_CLK"} {
            lappend requests $term
        } elseif {[string match A_DOUT* $pin]} {
            lappend returns $term
        }
    }
    set request_nets [path_nets $requests request]
    set return_nets [path_nets $returns return]
    set request_length 0.0
    foreach net $request_nets {
        set request_length [expr {$request_length + [net_length $net]}]
    }
    set return_length 0.0
    foreach net $return_nets {
        set return_length [expr {$return_length + [net_length $net]}]
    }

    # slow setup and fast hold
    lassign [dict get $slow $bank] request_setup - return_setup -
    lassign [dict get $fast $bank] - request_hold - return_hold
    lappend rows [list $bank [llength $request_nets] [format %.0f $request_length] $request_setup $request_hold \
                      [llength $return_nets] [format %.0f $return_length] $return_setup $return_hold]
}

set heading {bank request_nets request_length_um request_setup_ns request_hold_ns return_nets return_length_um return_setup_ns return_hold_ns}
set output [open $::env(OUTPUT) w]
puts $output [join $heading ,]
foreach row $rows {
    puts $output [join $row ,]
}
close $output

if {$estimated} {
    puts "lengths: $estimated nets have no wire, so their length is the half perimeter of their pins (estimate)"
} else {
    puts "lengths: routed"
}
puts "slack: setup at the slow corner, hold at the fast corner, flat isb_chip"
set columns "%4s %12s %17s %16s %15s %11s %16s %15s %14s"
puts [format $columns {*}$heading]
foreach row $rows {
    puts [format $columns {*}$row]
}
puts "table: $::env(OUTPUT)"
