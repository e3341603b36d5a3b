name,figure,value
isb_chip,bench_host_read_mbps,200
isb_chip,bench_link_payload_mbps,198.45
isb_chip,cell_area_um2,391.91
isb_chip,core_area_um2,9.02162e+06
isb_chip,die_area_um2,1.35551e+07
isb_chip,die_side_difference_um,0
isb_chip,excepted_endpoints,98
isb_chip,exceptions,15
isb_chip,hold_slack_ns,0.018915
isb_chip,max_delays_ns,11.428
isb_chip,multicycles,-1
isb_chip,period_ns,11.428
isb_chip,power_mw,90.0041
isb_chip,setup_slack_ns,0.006992
isb_chip,synth_cells,72
isb_chip,timed_endpoints,102
isb_chip,wire_length_um,10828.9
isb_core,bench_host_read_mbps,200
isb_core,bench_link_payload_mbps,198.45
isb_core,cell_area_um2,973478
isb_core,core_area_um2,8.55527e+06
isb_core,die_area_um2,8.68103e+06
isb_core,excepted_endpoints,5968
isb_core,exceptions,22
isb_core,hold_slack_ns,0.045841
isb_core,max_delays_ns,11.428
isb_core,multicycles,2
isb_core,period_ns,11.428
isb_core,power_mw,41.8352
isb_core,setup_slack_ns,0.061966
isb_core,synth_cells,45667
isb_core,timed_endpoints,33399
isb_core,wire_length_um,5.52972e+06
