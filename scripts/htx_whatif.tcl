# htx window at one corner, pin by pin and edge by edge, on a sign-off run's database
#
# Reads the run's layout, the kit's Liberty for CORNER (isb_core's timing view at the
# chip), and the run's extraction, then the SDC files in SDC. At isb_core an EDIT
# script may change the DDR cells first, before the extraction is read: nets that it
# creates or reconnects carry only their pins' capacitance, or placement estimates
# where it names them in the list htx_whatif_estimate. Prints each output's
# worst setup and hold slack against htx_clk's rising and falling edge, and the worst
# of each and of their sums.
#   RUN     a sign-off run's folder (build/signoff/NAME)
#   CORNER  slow, typ or fast
#   SDC     SDC files, read in order
#   CORE_LIB  isb_core's timing view for CORNER (only at isb_chip)
#   EDIT    optional, a Tcl file (only at isb_core)
suppress_message STA 1212
suppress_message ORD 2056
foreach variable {RUN CORNER SDC} {
    if {![info exists ::env($variable)]} {
        error "htx_whatif: $variable is not set"
    }
}
set corner $::env(CORNER)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set pads [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
set sram [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$pads.lib
read_liberty $::env(RUN)/liberty$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_$sram.lib
if {[info exists ::env(CORE_LIB)]} {
    read_liberty $::env(CORE_LIB)
}
read_db $::env(RUN)/layout/final.odb
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}
set spef $::env(RUN)/parasitics/$cells.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
# nets that the edit script lists in htx_whatif_estimate get placement estimates
if {[info exists htx_whatif_estimate] && [llength $htx_whatif_estimate]} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    foreach net $htx_whatif_estimate {
        est::estimate_parasitic_net [get_nets $net]
    }
    puts "htx_whatif: [llength $htx_whatif_estimate] nets estimated from placement"
}
# the sign-off helper that the chip's SDC sources, and the variables that it sets
set SIGNOFF_CORNER $cells
set SIGNOFF_ROLE $corner
set SIGNOFF_MODE func
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach file $::env(SDC) {
    source $file
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

set worst [dict create setup 1e9 hold 1e9 sum 1e9]
set outputs [get_ports {htx_data[*] htx_mark[*]}]
if {[llength $outputs] != 20} {
    error "htx_whatif: [llength $outputs] htx outputs, 20 expected"
}
foreach port $outputs {
    set name [get_full_name $port]
    set slack [dict create]
    foreach edge {rise fall} {
        foreach check {max min} {
            dict set slack $edge,$check 1e9
        }
    }
    foreach end [find_timing_paths -to $port -path_delay min_max -endpoint_path_count 40 -group_path_count 40] {
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        set key $edge,[$end min_max]
        set value [expr {[$end slack] * 1e9}]
        if {$value < [dict get $slack $key]} {
            dict set slack $key $value
        }
    }
    foreach edge {rise fall} {
        set setup [dict get $slack $edge,max]
        set hold [dict get $slack $edge,min]
        if {$setup > 1e8 || $hold > 1e8} {
            error "htx_whatif: $name has no setup or hold check on htx_clk's $edge edge"
        }
        puts [format "htx_whatif: %-12s %s setup %+.3f hold %+.3f sum %+.3f" $name $edge $setup $hold [expr {$setup + $hold}]]
        foreach {key value} [list setup $setup hold $hold sum [expr {$setup + $hold}]] {
            if {$value < [dict get $worst $key]} {
                dict set worst $key $value
            }
        }
    }
}
puts [format "htx_whatif: worst at %s: setup %+.3f hold %+.3f sum %+.3f" $corner \
    [dict get $worst setup] [dict get $worst hold] [dict get $worst sum]]
