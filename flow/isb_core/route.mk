# Fill cells without decap go in before detailed routing (drt.tcl). Each round of
# antenna repair reruns the router's first passes, so two rounds at most.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(CORE_FLOW_DIR)/drt.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
