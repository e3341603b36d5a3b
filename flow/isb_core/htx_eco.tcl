# htx DDR output cells: XNOR, inverter and port buffer on sdfrbpq_2 registers

set htx_block [ord::get_db_block]
set htx_db [ord::get_db]

proc htx_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "htx_eco: net [$net getName] has no driver"
}

# DDR cells, traced from each port through its buffer and XOR
set htx_cells {}
foreach bterm [$htx_block getBTerms] {
    set port [$bterm getName]
    if {$port ne "htx_clk" && ![string match {htx_data\[*} $port] && ![string match {htx_mark\[*} $port]} continue
    set port_buffer [htx_driver [$bterm getNet]]
    set gate [htx_driver [[$port_buffer findITerm A] getNet]]
    if {[[$port_buffer getMaster] getName] ne "sg13g2_buf_8" || [[$gate getMaster] getName] ne "sg13g2_xor2_1"} {
        error "htx_eco: $port leaves through [[$gate getMaster] getName] and [[$port_buffer getMaster] getName],\
            not an sg13g2_xor2_1 into an sg13g2_buf_8"
    }
    set registers {}
    foreach input {A B} {
        set register [htx_driver [[$gate findITerm $input] getNet]]
        if {[[$register getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
            error "htx_eco: $port has [[$register getMaster] getName] on its XOR input $input"
        }
        lappend registers $register
    }
    lappend htx_cells [list $port $port_buffer $gate $registers]
}
if {[llength $htx_cells] != 21} {
    error "htx_eco: [llength $htx_cells] DDR cells, 21 expected"
}

# the row next to a cell, below it where there is one
proc htx_row_beside {inst} {
    set box [$inst getBBox]
    foreach side {below above} {
        foreach row [[ord::get_db_block] getRows] {
            set row_box [$row getBBox]
            set y [expr {$side eq "below" ? [$row_box yMax] == [$box yMin] : [$row_box yMin] == [$box yMax]}]
            if {$y && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
                return $row
            }
        }
    }
    error "htx_eco: no row beside [$inst getName]"
}

set xnor_master [$htx_db findMaster sg13g2_xnor2_1]
set inverter_master [$htx_db findMaster sg13g2_inv_2]
set register_master [$htx_db findMaster sg13g2_sdfrbpq_2]
foreach cell $htx_cells {
    lassign $cell port port_buffer gate registers
    set tag [string map {[ _ ] {}} $port]

    # dont_touch comes back below
    set kept {}
    foreach inst [list $gate $port_buffer] {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                lappend kept $net
                $net setDoNotTouch 0
            }
        }
    }

    # The XNOR and the inverter pass every rising port edge through a falling gate
    # output and the other way round, so the gate's slow arcs no longer land on one side
    # of the window. The XNOR keeps the XOR's name.
    set name [$gate getName]
    set rise_net [[$gate findITerm A] getNet]
    set fall_net [[$gate findITerm B] getNet]
    set gate_net [[$gate findITerm X] getNet]
    set location [$gate getLocation]
    set orient [$gate getOrient]
    odb::dbInst_destroy $gate
    set gate [odb::dbInst_create $htx_block $xnor_master $name]
    [$gate findITerm A] connect $rise_net
    [$gate findITerm B] connect $fall_net
    [$gate findITerm Y] connect $gate_net
    $gate setOrient $orient
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED

    # inverter ahead of the port buffer, in the row beside the gate
    set inverter [odb::dbInst_create $htx_block $inverter_master htx_eco_inverter_$tag]
    set inverter_net [odb::dbNet_create $htx_block htx_eco_inverter_${tag}_net]
    set buffer_input [$port_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $inverter_net
    [$inverter findITerm A] connect $gate_net
    [$inverter findITerm Y] connect $inverter_net
    set row [htx_row_beside $gate]
    $inverter setOrient [$row getOrient]
    $inverter setLocation [lindex $location 0] [[$row getBBox] yMin]
    $inverter setPlacementStatus PLACED

    # Stronger registers feel the spread of their Q loads (9 to 17 fF) about half as much.
    foreach register $registers {
        $register swapMaster $register_master
        $register setPlacementStatus PLACED
    }

    # global_connect skips dont_touch cells, so the new ones get their supplies here
    foreach inst [list $gate $inverter] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} {
                $iterm connect [$htx_block findNet VDD]
            } elseif {$type eq "GROUND"} {
                $iterm connect [$htx_block findNet VSS]
            }
        }
    }
    foreach inst [list $gate $inverter $port_buffer] {
        $inst setDoNotTouch 1
    }
    foreach net [concat $kept $inverter_net] {
        $net setDoNotTouch 1
    }
}
puts "htx_eco: [llength $htx_cells] DDR cells on sg13g2_xnor2_1, sg13g2_inv_2 and sg13g2_buf_8, registers sg13g2_sdfrbpq_2"
