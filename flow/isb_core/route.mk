# Fill cells without decap go in before detailed routing (drt.tcl). They leave no room
# for diodes, so antenna repair after routing is our own (drt_antennas.tcl).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(CORE_FLOW_DIR)/drt.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(CORE_FLOW_DIR)/drt_antennas.tcl
