# htx DDR cells, structure 4: structure 3's cells, and htx_clk's edges set apart
#
# Structure 3 (htx_eco.tcl) puts every DDR cell on an XNOR, an inverter and the port
# buffer, with sdfrbpq_2 registers. The pads then decide where the window sits: htx_clk
# rises through its pad at its rising edge and falls at its falling edge, while a data
# bit may do either, and a 30 mA pad at 8 pF rises slower than it falls (3.88 against
# 3.73 ns at slow). At the chip pins data therefore comes early against the rising
# edge and late against the falling one (htx_window.sdc). Here htx_clk's own rising
# edge leaves earlier and its falling edge later than its data's:
#   - its rise register takes hclk from the spine's repeater net, ahead of the leaf
#     buffer, through two inverters (about 0.12 ns earlier, 0.07 ns back);
#   - its fall register takes the spine inverter's output through two inverters more
#     (about 0.07 ns later).
# Each DDR pair keeps its own spine branch, so the common point stays the spine's root.

source $::env(CORE_FLOW_DIR)/htx_eco.tcl

set s4_block [ord::get_db_block]
set s4_inverter [[ord::get_db] findMaster sg13g2_inv_2]

proc s4_register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "htx_structure4: [llength $found] cells match $pattern, 1 expected"
    }
    return [lindex $found 0]
}

# Two inverters from SOURCE to REGISTER's clock pin, placed on the register for
# legalization to move beside it. Every net and cell on the way stays dont_touch.
proc s4_delay_pair {register source tag} {
    global s4_block s4_inverter
    set clock_pin [$register findITerm CLK]
    set old [$clock_pin getNet]
    foreach net [list $old $source] {
        $net setDoNotTouch 0
    }
    $register setDoNotTouch 0
    $clock_pin disconnect
    set middle [odb::dbNet_create $s4_block ${tag}_a_net]
    set last [odb::dbNet_create $s4_block ${tag}_b_net]
    set location [$register getLocation]
    set previous $source
    foreach stage {a b} net [list $middle $last] {
        $net setSigType CLOCK
        set inst [odb::dbInst_create $s4_block $s4_inverter ${tag}_$stage]
        [$inst findITerm A] connect $previous
        [$inst findITerm Y] connect $net
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} {
                $iterm connect [$s4_block findNet VDD]
            } elseif {$type eq "GROUND"} {
                $iterm connect [$s4_block findNet VSS]
            }
        }
        $inst setDoNotTouch 1
        set previous $net
    }
    $clock_pin connect $last
    foreach net [list $old $source $middle $last] {
        $net setDoNotTouch 1
    }
    $register setDoNotTouch 1
    puts "htx_structure4: [$register getName] clocked from [$source getName] through two sg13g2_inv_2"
}

set s4_rise [s4_register {u_htx_ddr.u_clk.rise_q*}]
set s4_fall [s4_register {u_htx_ddr.u_clk.fall_q*}]
set s4_repeater [$s4_block findInst htx_spine_htx_clk_repeater]
if {$s4_repeater eq "NULL"} {
    error "htx_structure4: htx_clk's spine branch has no repeater"
}
set s4_repeater_net [[$s4_repeater findITerm X] getNet]
set s4_fall_net [[$s4_fall findITerm CLK] getNet]
s4_delay_pair $s4_rise $s4_repeater_net htx_clk_rise_delay
s4_delay_pair $s4_fall $s4_fall_net htx_clk_fall_delay
