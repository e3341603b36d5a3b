# Scan chains that begin on a gated register, moved onto a plain one (ECO)
#
# scan_in is timed in func, so each chain's first register counts among core_clk's
# port registers, whose clocks sign-off holds within 0.5 ns of their mean. Stitching
# cuts the chains by count, and chain 3 began on a bank data register behind a clock
# gate (0.84 ns after the mean in isb_core-signoff-6). Such a start trades places with
# the nearest plain register of its group (same tree and edge, no clock gate, no
# synchronizer first stage) from inside a chain, so every chain keeps its length and
# its lockup latches. The scan pins are moved from net to net, buffers left with no
# load on the way go, and every net so changed is returned in chain_start_nets.
set ::chain_start_nets {}

# tree, edge and gating of a register's clock, traced to a port or clock mux
proc chain_clock_group {inst} {
    set edge rise
    set gated 0
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list "[[lindex [$net getBTerms] 0] getName] $edge" $gated]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        switch -glob $master {
            sg13g2_inv_* { set edge [expr {$edge eq "rise" ? "fall" : "rise"}]; set input A }
            sg13g2_slgcp_* { set gated 1; set input CLK }
            sg13g2_mux2_* { return [list "[$driver getName] $edge" $gated] }
            default { set input A }
        }
        set pin [$driver findITerm $input]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            return ""
        }
        set net [$pin getNet]
    }
    return ""
}

# the scan pins fed from a net, through buffers and delay cells
proc chain_scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {($pin eq "SCD" && [string match sg13g2_sdf* $master])
                || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
            lappend loads $iterm
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && [$inst findITerm X] ne "NULL"
                  && [[$inst findITerm X] getNet] ne "NULL"} {
            set loads [concat $loads [chain_scan_loads [[$inst findITerm X] getNet]]]
        }
    }
    return $loads
}

# the register that a scan pin's net comes from, through buffers and delay cells
proc chain_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        return $driver
    }
    return ""
}

# A scan pin leaves its net. Buffers and delay cells that drove it alone go too, with
# the antenna diodes on their nets.
proc chain_detach {iterm} {
    set net [$iterm getNet]
    $iterm disconnect
    while {[loads_of $net] == 0 && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} break
        set input [[$driver findITerm A] getNet]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        puts "eco: [$driver getName] removed from a scan path"
        odb::dbInst_destroy $driver
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        odb::dbNet_destroy $net
        set net $input
    }
    lappend ::chain_start_nets $net
}

proc chain_attach {iterm net} {
    $iterm connect $net
    lappend ::chain_start_nets $net
}

# every scan register with its scan-in net, successor pin and group
set scan_registers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set scan_in [[$inst findITerm SCD] getNet]
    set next [chain_scan_loads [[$inst findITerm Q] getNet]]
    if {$scan_in eq "NULL" || [llength $next] != 1} continue
    dict set scan_registers [$inst getName] [list $inst $scan_in [lindex $next 0]]
}

for {set chain 0} {$chain < 4} {incr chain} {
    set loads [chain_scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    if {[llength $loads] != 1} {
        error "eco: scan_in\[$chain\] feeds [llength $loads] scan pins"
    }
    set first [[lindex $loads 0] getInst]
    lassign [chain_clock_group $first] group gated
    if {$group eq ""} {
        error "eco: the clock of [$first getName] reaches no port or clock mux"
    }
    if {!$gated && ![regexp {(sync|rst)_stage1} [$first getName]]} continue

    # the nearest plain register of the same group inside a chain
    lassign [$first getLocation] first_x first_y
    set best ""
    dict for {name entry} $scan_registers {
        lassign $entry inst
        if {$inst eq $first || [regexp {(sync|rst)_stage1} $name]} continue
        set source [chain_source [lindex $entry 1]]
        if {$source eq "" || ![string match sg13g2_sdf* [[$source getMaster] getName]]} continue
        set successor [[lindex $entry 2] getInst]
        if {![string match sg13g2_sdf* [[$successor getMaster] getName]]} continue
        if {$source eq $first || $successor eq $first} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
        if {$best ne "" && $distance >= [lindex $best 0]} continue
        if {[chain_clock_group $inst] ne [list $group 0]} continue
        set best [list $distance $inst $entry]
    }
    if {$best eq ""} {
        error "eco: no plain register of group $group for the start of chain $chain"
    }
    lassign $best distance start entry

    # F (first) and R (start): F's scan pin takes R's scan-in net and R's the port's;
    # F's successor moves to R's output and R's successor to F's
    set first_in [[$first findITerm SCD] getNet]
    set start_in [lindex $entry 1]
    set first_next [lindex [chain_scan_loads [[$first findITerm Q] getNet]] 0]
    set start_next [lindex $entry 2]
    set first_out [[$first findITerm Q] getNet]
    set start_out [[$start findITerm Q] getNet]
    set first_pin [$first findITerm SCD]
    set start_pin [$start findITerm SCD]
    $first_pin disconnect
    $start_pin disconnect
    lappend ::chain_start_nets $first_in $start_in
    chain_attach $first_pin $start_in
    chain_attach $start_pin $first_in
    chain_detach $first_next
    chain_detach $start_next
    chain_attach $first_next $start_out
    chain_attach $start_next $first_out
    puts [format "eco: chain %d begins on %s instead of %s (%.1f um apart)" $chain \
        [$start getName] [$first getName] [expr {double($distance) / $dbu}]]
}
set ::chain_start_nets [lsort -unique $::chain_start_nets]
