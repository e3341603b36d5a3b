run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
isb_core-place-0,b5d7283 without the scheduler change,3_place,-1.99,-11.6,,,,,core_clk at slow with ideal clocks; jitter check through host_rd gr_ready
isb_core-place-1,b5d7283,3_place,-0.31,-2.34,,,,4622827,core_clk at slow with ideal clocks and placement parasitics; htx_clk -1.24 is the ideal forwarded clock
isb_core-cts-1,e7970c5 with flow/isb_core/cts.tcl,4_cts,-0.93,-9.87,-1.06,,,4785115,slow corner alone; internal groups meet; misses are htx and bc ports
isb_core-grt-1,e7970c5 with flow/isb_core/cts.tcl and grt.tcl,5_1_grt (stopped),,,,28966,,,overflow not converging; SRAMs block Metal1 to Metal4 and only the 60 um column gap crosses the array
isb_core-grt-2,see runs/isb_core-grt-2.rst,5_1_grt (stopped),0.150,0.0,-1.266,0,,,gap 120 um and soft blockages; setup after repair at global route; hold repair crashed (signal 11)
isb_core-route-3,8c1bb52,6_final (after the ECO),0.008,0.0,0.081,0,,893305,flow's extraction after the ECO; forwarded outputs aside; sign-off reads -0.774 (run isb_core-signoff-1)
isb_core-signoff-1,518582d,signoff,-0.774,-2.48,-5.587,,40861,893305,sign-off; hold figure is shift mode on functional inputs; func hold met; DRC without the maximal deck
isb_chip-route-1,8c1bb52,6_final,,,,0,,,pad ring around isb_core-route-3; DRT 0 violations; antenna 0
isb_chip-signoff-1,518582d,signoff,-6.679,,-0.960,,,,sign-off through isb_core's timing model; htx judged by flat timing (-0.109 ns at slow); DRC not judged
isb_core-eco-fix-1,b5dd001 (ECO) with 2de8f9a and 39e1213 (sign-off configuration),signoff --only drc routing timing,-0.774,-2.48,-3.162,,0,,first pass's routed database through the fixed ECO write order; DRC main rules 0 markers; routing checker 0; shift hold now on D pins across test trees
isb_core-route-4,524369b,6_final,-3.56,-73.3,-0.155,0,,4820155,second pass from a clean checkout (make signoff); GRT overflow 0 (15.97%); DRT 0; antenna 0; ECO made the read mux worse (-1.06 to -3.56 ns at sign-off)
isb_core-signoff-2,524369b,signoff,-3.560,-73.34,-3.250,,0,893685,second pass from a clean checkout; DRC 0 (main rules); routing 0; antenna 0; LVS pass; setup worse on the read mux; run judged the first pass's pending rows
isb_chip-signoff-2,524369b,signoff,-6.933,,0.438,,not judged,,second pass; 25 passed; DRC stopped (memory, time); htx at the chip pins by flat timing: rise hold -0.384 fall setup -0.147 ns at slow
isb_chip-route-2,524369b,6_final,,,,,,,pad ring around isb_core-route-4; DRT 0 violations; antenna 0; picture runs/isb_chip-route-2.png; record in runs/isb_chip-signoff-2.rst
isb_core-grt-3,696ea51,5_1_grt,-1.656,-32.49,-0.224,9471,,,third pass (RTL 2e98635): tree with gate buffers and htx spine; global route congested (HPWL +11% after a single placement reweight); stopped
isb_core-grt-4,45b7c0e,5_1_grt,-3.829,-467.62,-0.207,0,,,current RTL (2e98635): closed middle of the central gap as a hard blockage; virtual placement reweights; no repair at global route; overflow 9471 to 0 (18.88%)
isb_core-route-5,45b7c0e,5_4_eco (stopped),0.252,0.00,0.100,0,,,DRT 0 violations and 0 antenna nets; ECO repair on sign-off parasitics from -2.473/-0.233 ns to +0.252/+0.100 ns (own estimates); incremental global route of 13500 nets stopped after 83 min
isb_core-eco-3,8c6094b,5_4_eco,-3.046,-80.41,-0.039,49,0,,ECO to the end: 8145 nets rerouted (incremental route overflow 49 left to DRT); DRT 0 violations; 257 antenna diodes in two rounds; 265594 decap cells in the fill; figures by the ECO's own extraction with both corners loaded
isb_core-signoff-3,8c6094b,signoff,-3.046,-80.45,-0.077,,0,931065,SIGNOFF FAIL: crossings (entry renamed in 7c5a29b passes) grid ir slack clocks goals; open electrical record; hold met in both modes at every corner but the htx window; DRC and LVS pass
isb_chip-signoff-3,8c6094b,signoff,-3.777,,-0.074,,,,SIGNOFF PARTIAL without drc: 26 passed; open lvs slack levels record; htx window at the chip pins -0.069/-0.074 ns at slow; shift spi_miso -3.777 ns
isb_core-grt-5,8a75e7f,5_1_grt,-1.723,-68.07,-0.325,0,,,register read over two cycles; test-clock muxes kept single and their A1 delay buffers removed (78); one timing-driven placement pass; core_clk worst -0.89 ns at global route (forwarded htx output -1.72 with both corners loaded)
isb_core-eco-4,8a75e7f,5_4_eco,-3.131,-119.60,0.025,0,0,,ECO on sign-off parasitics from -1.312/-0.301 ns (routed) to +0.130/+0.100 ns by estimate and -3.131/+0.025 ns by its own extraction after the route: repeaters legalized into the channels between bank rows were routed around the banks (0.88 to 1.05 pF for 485 to 914 um); 0 DRT violations; 0 antenna nets; 264300 decap cells; 176 supply pins tied
isb_core-signoff-4,8a75e7f,signoff,-3.131,-119.6,-0.052,,0,944923,SIGNOFF FAIL: clocks (port skew 1.091 ns at a chain-end bank register; SPI clock pin 160 ps at typical); open setup (ECO repeater detours) electrical record and the htx window (-0.054/-0.052 ns); shift outputs grid IR (0.832%) die area crossings DRC LVS pass
isb_core-scan-4,8a75e7f,scan-sim,,,,,,,four chains shift at slow and fast with SDF delays from isb_core-signoff-4 parasitics; 125184 timing-check limits without violation
isb_chip-signoff-4,8a75e7f,signoff,-0.125,,-0.110,,,,SIGNOFF PARTIAL without drc: 26 passed; open lvs slack levels record; htx window at the chip pins -0.125/-0.110 ns at slow, -0.004 ns setup at typical; shift outputs pass; flat timing func fast and shift pass
isb_chip-drc-4,8a75e7f,signoff drc,,,,,,,drc alone with swap stopped after 98 min without verdict; kit density deck 0 markers (Activ 41.24%); extra0/1/2/4 at 30.1/14.5/18.5/22.3 GB peak
