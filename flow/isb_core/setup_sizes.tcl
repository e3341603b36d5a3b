# Setup misses left after the timing rounds, repaired by cell sizes alone
#
# The previous round's extraction is loaded here, so sizing sees the routed wires.
# Buffering, cloning and buffer removal stay off, because each would make new nets
# that only the placement estimate knows, and those come out slower once routed
# around the banks (runs/isb_core-eco-10.rst). A resized cell's nets are routed again.
set misses [sta::endpoint_violation_count max]
puts "setup_sizes: $misses setup endpoints violated before sizing"
if {$misses == 0} {
    error "setup_sizes: no setup miss to repair, so the round is not needed"
}

eco_edit_repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose

puts "setup_sizes: [sta::endpoint_violation_count max] setup endpoints violated after sizing"
