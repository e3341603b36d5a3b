# Flat isb_chip in sta, one corner and one mode, with isb_core's netlist and parasitics inside

proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "ERROR $variable is not set"
        exit 1
    }
    if {![file readable $::env($variable)]} {
        puts "ERROR cannot read $variable: $::env($variable)"
        exit 1
    }
    return $::env($variable)
}

foreach variable {CORE_NETLIST CHIP_NETLIST CORE_SPEF CHIP_SPEF CORE_SDC SDC} {
    input_file $variable
}

set corner $::env(CORNER)
set mode $::env(MODE)

# libraries
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram RM_IHPSG13_1P_2048x64_c2_bm_bist
switch $corner {
    slow {
        set libraries [list $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                           $kit_lib/${sram}_slow_1p08V_125C.lib \
                           $io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
    }
    fast {
        set libraries [list $kit_lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                           $kit_lib/${sram}_fast_1p32V_m55C.lib \
                           $io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
    }
    default {
        puts "ERROR unknown corner $corner"
        exit 1
    }
}
foreach library $libraries {
    if {![file readable $library]} {
        puts "ERROR cannot read $library"
        exit 1
    }
    read_liberty $library
}

# netlists
read_verilog [input_file CORE_NETLIST]
read_verilog [input_file CHIP_NETLIST]
link_design isb_chip

# parasitics
set core_spef [input_file CORE_SPEF]
set chip_spef [input_file CHIP_SPEF]
read_spef -path u_core $core_spef
read_spef $chip_spef

# isb_core's own exceptions
#
# The chip's SDC sees isb_core through its Liberty view, so the arcs that the core's
# SDC disables and its clock-crossing bounds are taken from that SDC here, read at
# u_core. Everything else in it (clocks, case analysis, port delays, loads, derates
# and exceptions from its ports) is stubbed out, because the chip's SDC sets the same
# from the chip's pins. The disabled arcs go in before the chip's SDC, whose port
# budgets measure clock arrivals, and the crossing bounds and multicycle paths after it,
# once its clocks exist (the htx multicycle paths between hclk and htx_clk are the
# chip's own as well, and the register read's is inside isb_core).
set core_sdc [input_file CORE_SDC]
set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_load
    set_input_delay set_output_delay set_multicycle_path set_max_delay set_min_delay
    set_false_path set_disable_timing get_ports get_clocks}

proc read_core_exceptions {kept} {
    global core_sdc sdc_commands
    set stubbed {}
    foreach command $sdc_commands {
        if {$command in $kept && [string match get_* $command]} {
            continue
        }
        lappend stubbed $command
        rename ::$command ::core_sdc_$command
        if {$command in $kept} {
            proc ::$command {args} [string map [list COMMAND $command] {
                foreach option {-from -to -through -rise_from -fall_from -rise_to -fall_to} {
                    set index [lsearch -exact $args $option]
                    if {$index >= 0 && [llength [lindex $args $index+1]] == 0} {
                        return
                    }
                }
                incr ::core_exceptions
                eval [linsert $args 0 core_sdc_COMMAND]
            }]
        } else {
            proc ::$command {args} {return {}}
        }
    }

    current_instance u_core
    set failed [catch {source $core_sdc} message]
    current_instance
    foreach command $stubbed {
        rename ::$command {}
        rename ::core_sdc_$command ::$command
    }
    if {$failed} {
        puts "ERROR $core_sdc at u_core: $message"
        exit 1
    }
}

set core_exceptions 0
read_core_exceptions {set_disable_timing}

# constraints of the chip
set clock_tree_built 1
read_sdc [input_file SDC]

# In shift, isb_core's trees take core_clk through its test-clock muxes, and its own
# constraints name a generated clock on each mux output.
if {$::env(MODE) eq "shift"} {
    foreach {name mux} {lrx_test_clk u_lrx_clk_mux hclk_test_clk u_hclk_mux spi_test_clk u_spi_clk_mux} {
        create_generated_clock -name $name -source [get_ports core_clk] -combinational \
            [get_pins u_core/u_clk_rst.$mux.u_mux/X]
    }
}

read_core_exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path get_clocks}
puts "isb_core exceptions applied at u_core: $core_exceptions"

set_propagated_clock [all_clocks]

# The SDC's set_load is timed wrongly until the parasitics are read again. The loads
# are all on chip pins, so only the chip's nets are read again.
read_spef $chip_spef
