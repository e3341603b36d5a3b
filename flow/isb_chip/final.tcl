# isb_chip final database, DEF and netlist for the GDS and sign-off
read_db $::env(RESULTS_DIR)/5_route.odb
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# parasitics of the chip's own nets, for the hand-off views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
