# core_clk's latency at the slow corner by register region, for judging the clock trees,
# and at the registers on the scan ports
#
# Each register counts under the region buffer (core_clk_west/east/north/south_drive,
# clock_regions.tcl) or the clock gate that its clock path reaches first; the rest
# (test-clock trees, other clocks) count as other. With LATENCY_SPEF the parasitics are
# read from that file, otherwise they are estimated from the database's global routes.
#   LATENCY_ODB=build/isb_core/results/ihp-sg13g2/isb_core/base/5_1_grt.odb \
#   openroad -no_init -no_splash -exit scripts/region_latency.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(LATENCY_ODB)]} {
    error "region_latency: LATENCY_ODB names no database"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $root/build/isb_core/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(LATENCY_ODB)
set ::env(CORE_FLOW_DIR) $root/flow/isb_core
set ::clock_tree_built 1
read_sdc $root/flow/isb_core/flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(LATENCY_SPEF)]} {
    read_spef $::env(LATENCY_SPEF)
} else {
    estimate_parasitics -global_routing
}
# timing is brought up to date before the first arrival is asked for (asked first, the
# query ends the session with a segmentation fault)
report_wns
set block [ord::get_db_block]
set seen {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} continue
    set net [$clock_pin getNet]
    set region other
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {[regexp {^core_clk_(west|east|north|south)_drive} [$driver getName] -> region]} break
        if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
            set region gated
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    dict lappend seen $region $arrival
}
if {[dict size $seen] == 0} {
    error "region_latency: no register with a clock arrival"
}
foreach region [lsort [dict keys $seen]] {
    set values [lsort -real [dict get $seen $region]]
    puts [format "region %-6s %5d registers, latency %.3f to %.3f ns" $region [llength $values] \
        [lindex $values 0] [lindex $values end]]
}

# The registers at the scan ports (each chain's first and last), which sign-off holds
# within 0.5 ns of their mean clock arrival in func: traced through buffers from
# scan_in to an SCD pin, and from scan_out back through its gate and buffers to a Q pin
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc first_register {net} {
    set todo [list $net]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                return $inst
            }
            set output [$inst findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend todo [$output getNet]
            }
        }
    }
    return ""
}
set port_arrivals {}
foreach chain {0 1 2 3} {
    set registers {}
    lappend registers "scan_in\[$chain\]" [first_register [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set inst [net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    while {$inst ne "" && ![[$inst getMaster] isSequential]} {
        set inst [net_driver [[$inst findITerm A] getNet]]
    }
    lappend registers "scan_out\[$chain\]" $inst
    foreach {port inst} $registers {
        if {$inst eq ""} {
            error "region_latency: no register found at $port"
        }
        set name [$inst getName]
        set clocks [get_full_name [get_property [get_pins $name/CLK] clocks]]
        lappend port_arrivals [list $port $name [get_property [get_pins $name/CLK] arrival_max_rise] $clocks]
    }
}
set sum 0.0
set count 0
foreach entry $port_arrivals {
    if {[lindex $entry 3] eq "core_clk"} {
        set sum [expr {$sum + [lindex $entry 2]}]
        incr count
    }
}
if {$count == 0} {
    error "region_latency: no register on core_clk at the scan ports"
}
set mean [expr {$sum / $count}]
foreach entry $port_arrivals {
    lassign $entry port inst arrival clocks
    if {$clocks eq "core_clk"} {
        puts [format "port %-12s %-64s %.3f ns, %+.3f from core_clk's mean %.3f" $port $inst $arrival \
            [expr {$arrival - $mean}] $mean]
    } else {
        puts [format "port %-12s %-64s %.3f ns on %s" $port $inst $arrival $clocks]
    }
}
