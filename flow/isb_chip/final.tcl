# isb_chip final database, DEF and netlist for the GDS and sign-off
read_db $::env(RESULTS_DIR)/5_route.odb
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
