# dont_touch nets around antenna repair
#
# The htx spine's nets are dont_touch, so that timing repair leaves the matched spine
# alone. repair_antennas then stops when it puts a diode on one of them (ODB-0373 on
# htx_spine_htx_mark_0_repeater_net at global route, in the tree and route stages of the
# fifth pass), so antenna repair runs with the nets open and they are held again after
# it. The spine's cells stay dont_touch throughout.
proc release_dont_touch_nets {step} {
    set ::held_dont_touch_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend ::held_dont_touch_nets [$net getName]
        }
    }
    puts "$step: [llength $::held_dont_touch_nets] dont_touch nets open to antenna repair"
}

proc hold_dont_touch_nets {step} {
    set block [ord::get_db_block]
    foreach name $::held_dont_touch_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "$step: dont_touch net $name is gone after antenna repair"
        }
        $net setDoNotTouch 1
    }
    puts "$step: [llength $::held_dont_touch_nets] nets dont_touch again"
}
