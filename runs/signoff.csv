name,figure,value
isb_chip,bench_host_read_mbps,200
isb_chip,bench_link_payload_mbps,198.45
isb_chip,cell_area_um2,391.91
isb_chip,core_area_um2,9.00166e+06
isb_chip,die_area_um2,1.35299e+07
isb_chip,excepted_endpoints,98
isb_chip,exceptions,13
isb_chip,hold_slack_ns,-0.959891
isb_chip,max_delays_ns,11.428
isb_chip,multicycles,-1
isb_chip,period_ns,11.428
isb_chip,power_mw,48.9243
isb_chip,setup_slack_ns,-6.67942
isb_chip,synth_cells,72
isb_chip,timed_endpoints,125
isb_chip,wire_length_um,10695.1
isb_core,bench_host_read_mbps,200
isb_core,bench_link_payload_mbps,198.45
isb_core,cell_area_um2,893305
isb_core,core_area_um2,8.55527e+06
isb_core,die_area_um2,8.68103e+06
isb_core,excepted_endpoints,2566
isb_core,exceptions,17
isb_core,hold_slack_ns,-5.58693
isb_core,max_delays_ns,11.428
isb_core,multicycles,-1
isb_core,period_ns,11.428
isb_core,power_mw,47.2337
isb_core,setup_slack_ns,-0.773512
isb_core,synth_cells,41617
isb_core,timed_endpoints,31264
isb_core,wire_length_um,4.44664e+06
