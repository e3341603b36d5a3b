# The placed isb_core with scan_out[0] taken straight from its chain, past its gate
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set gate [$block findInst scan_out_gate_0]
set port [$block findBTerm {scan_out[0]}]
$port disconnect
$port connect [[$gate findITerm A] getNet]
puts "scan_out\[0\] taken past [$gate getName]"
write_db $::env(UNGATED_ODB)
