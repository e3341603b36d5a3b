# Fill cells before detailed routing, without decap, so that the router sees them
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
