# isb_chip routing from the pads to isb_core's pins on Metal2 to Metal5

read_db $::env(RESULTS_DIR)/3_place.odb
set_thread_count $::env(NUM_CORES)

# global route
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.05
global_route -guide_file $::env(RESULTS_DIR)/route.guide -verbose

# Antenna repair on the global route adds diodes where the placed ones do not cover a
# net, and routes the net again.
repair_antennas -iterations 3
check_placement

# detailed route, and once more after a repair if the wires break antenna rules
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_antenna.rpt] > 0} {
    repair_antennas -iterations 3
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
    check_antennas -report_file $::env(REPORTS_DIR)/5_antenna.rpt
}

write_db $::env(RESULTS_DIR)/5_route.odb
