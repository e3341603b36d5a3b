# Global routing on Metal2 to Metal5
#
# Metal2 carries every cell pin and the SRAM pins, so the router keeps half of it back
# for detailed routing. The upper layers keep less. At NUM_EP 8 the south mouth of the
# central gap asks about 7% more horizontal tracks than it had with Metal3 keeping
# 30% and Metal5 20%, and the router cleared the overflow only with detours of
# several millimetres (isb_core-grt-10), so Metal3 kept 25% and Metal5 10%. The
# eleventh pass's logic overflowed the mouth again (220 after five iterations,
# cleared after 30 by detours, core_clk -5.25 ns, isb_core-grt-11), so Metal3 keeps
# 20% and Metal5 5%.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
