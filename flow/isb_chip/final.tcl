# isb_chip final database, DEF and netlist for the GDS and sign-off
read_db $::env(RESULTS_DIR)/5_route.odb
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# parasitics of the chip's own nets, for the hand-off views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef

# Slow and fast copies carry the capacitance unit that sign-off's extraction writes for
# those corners (1.12 pF and 0.88 pF against 1 pF nominal, as in eco.tcl).
foreach {corner unit} {slow 1.12 fast 0.88} {
    set nominal [open $::env(RESULTS_DIR)/6_final.spef]
    set text [read $nominal]
    close $nominal
    if {[regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $unit PF" text] != 1} {
        error "final: 6_final.spef has no single *C_UNIT line"
    }
    set out [open $::env(RESULTS_DIR)/6_final_$corner.spef w]
    puts -nonewline $out $text
    close $out
}
