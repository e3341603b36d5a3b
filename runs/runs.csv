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
isb_chip-signoff-2,524369b,signoff,-6.933,,0.438,,not judged,,"second pass; 25 passed; DRC stopped (memory, time); htx at the chip pins by flat timing: rise hold -0.384 fall setup -0.147 ns at slow"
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
isb_chip-signoff-4,8a75e7f,signoff,-0.125,,-0.110,,,,"SIGNOFF PARTIAL without drc: 26 passed; open lvs slack levels record; htx window at the chip pins -0.125/-0.110 ns at slow, -0.004 ns setup at typical; shift outputs pass; flat timing func fast and shift pass"
isb_chip-drc-4,8a75e7f,signoff drc,,,,,,,drc alone with swap stopped after 98 min without verdict; kit density deck 0 markers (Activ 41.24%); extra0/1/2/4 at 30.1/14.5/18.5/22.3 GB peak
synth-size (NUM_EP 5),9c00279 with NUM_EP 5,synth,,,,,,4541937.153000,40026 cells; 30440 logic cells without buffers ties and SRAMs; not taken
synth-size (NUM_EP 6),9c00279 with NUM_EP 6,synth,,,,,,4565787.327600,41403 cells; 31424 logic cells; taken as the design's value (nearest 31000)
synth-size (NUM_EP 8),9c00279 with NUM_EP 8,synth,,,,,,4608776.398200,44896 cells; 34118 logic cells; not taken
isb_core-bench,8a12e89,"signoff --only lock,design,bench,mutants",,,,,,,chip testbench at the partition in a CI clone; design bench mutants pass; mutants 27 of 30 (all) and 19 of 20 (control); 4 survivors change nothing at the pins
isb_chip-model-1,2482dce,"signoff --only constrained,slack",-0.98757,,-0.40954,,,,chip through isb_core's new timing model (forwarded clock arcs and shift view); constrained fails only on pending rows to remove; htx window at slow -0.16069/-0.40954 ns; shift htx_data[5] -0.98757 ns; no whole sign-off
isb_core-cts-gates,ca93de1 on 524369b's placement,4_cts,-0.28,-1.77,-0.09,,,4811231,gate buffers and tree fanout 8; one corner per session; worst clock pin slew at typical 0.914 to 0.117 ns; flow session reads -2.052 ns with corners mixed; not routed
isb_core-place-units (A),not named (trial floorplan.tcl; record ca93de1),3_place,-10.71,-4058,,,,,one region in each column; core_clk at slow with ideal clocks; 3136 endpoints fail; register read -1.99 ns; not taken
isb_core-place-units (B),not named (trial floorplan.tcl; record ca93de1),3_place,-11.47,-2352.47,,,,,one region over the east column; core_clk tns over 1107 endpoints (tns max -2368.48); ring_mgr paths worst; not taken
isb_core-place-units (C),not named (trial floorplan.tcl; record ca93de1),3_place,-5.73,-1520,,,,,as B with ring_mgr and scheduler in the region; 1714 endpoints fail; host_rd grant count to the contexts worst; not taken
isb_core-scan-sdf,1d46636 on 524369b's final netlist,scan-sim,,,,,,,SCAN FAIL: chain 3 loses cycles at u_spi_slave.shift_out[10] at slow typical and fast (hold race on falling-edge SCD pins); the zero-delay DDR failure was a race; 400 SCD violations at fast with checks by selected input
isb_core-eco-2,27a484f on isb_core-route-4's routed database,5_4_eco,0.276,0.00,0.061,,,,ECO with parasitics on every changed net and sign-off's C unit; 6664 nets rerouted; sign-off --only parasitics slack electrical: setup 0.49182 ns and one SRAM pin over slew and one over load; DRC and LVS not run
isb_core-htx-spine (step 1),before a1cdaed (trial htx_spine.tcl),5_1_grt,,,,,,,branches of equal Manhattan length; clock pins within 0.010 ns at the tree; rise registers spread 0.061 ns at global route
isb_core-htx-spine (step 2),before a1cdaed (trial htx_spine.tcl),5_2_route,,,,,,,branch nets on Metal4 and Metal5 with leaf buffers; spread 0.027 ns at global route and 0.083 ns routed (coupling)
isb_core-htx-spine (step 3),a1cdaed,4_cts to 5_2_route,-1.532,-31.88,-0.177,0,,,spine trimmed on leaf latency with double spacing; figures at global route; DRT 0 violations; routed htx window at slow -0.054/-0.044 ns (flow's RCX); ECO and sign-off not run
isb_chip-drc-3,45d64ac around isb_core-route-4,6_final and signoff drc (stopped),,,,,,,square die and fill over isb_core; DRT 0 violations; antenna 0; sign-off drc stopped twice at the 10 GB memory floor; kit density deck 3 markers (AFil.g2 inside isb_core) against 145
isb_core-htx-structures (structure 1),83a2014 on isb_core-route-5's routed database,sta,,,,,,,xor2_1 and buf_8; slow setup rise/fall +0.027/-0.021 ns and hold rise/fall -0.054/-0.082 ns; met at typical and fast
isb_core-htx-structures (structure 2),83a2014 on isb_core-route-5's routed database,sta,,,,,,,xnor2_1 and inv_4 port driver; slow setup rise/fall +0.027/+0.054 ns and hold rise/fall +0.015/-0.071 ns; met at typical and fast
isb_core-htx-structures (structure 3),83a2014 on isb_core-route-5's routed database,sta,,,,,,,xnor2_1 inv_2 buf_8 and sdfrbpq_2 (htx_eco.tcl); slow setup rise/fall +0.027/+0.043 ns and hold rise/fall +0.005/-0.045 ns; best of the three; routed trial stopped by the ECO's time limit
isb_core-eco-5-study (ECO as it is),8a75e7f (scratch copy),5_4_eco to incremental global route,-1.944,-29.80,-0.199,,,,ECO of isb_core-eco-4 again; slack with rerouted nets from their global routes; repair estimate +0.130 ns; 169 nets over twice their half perimeter; no detailed route
isb_core-eco-5-study (shift to the nearest column),8a75e7f with new cells shifted off the banks (scratch copy),5_4_eco to incremental global route,-0.411,-3.43,-0.262,,,,new cells over a bank moved sideways to the nearest logic column; repair estimate +0.289 ns; detours stay (196 nets over twice their half perimeter); 405 hold endpoints; no detailed route
isb_core-eco-5-study (shift up to 150 um deep),8a75e7f with new cells shifted off the banks (scratch copy),5_4_eco to incremental global route,-0.925,-3.48,-0.262,,,,new cells spread up to 150 um into the column; repair estimate +0.258 ns; 133 nets over twice their half perimeter; 422 hold endpoints; no detailed route
isb_core-cts-regions (regions on the old placement),53e9726 trees on the fifth pass's placement (scratch copy),4_cts to 5_1_grt,-1.720,-34.34,,0,,,WNS after repair is htx_clk's forwarded outputs; -3.956 ns after the tree; core_clk -0.71 ns at global route against -0.89 ns with one tree
isb_core-cts-regions (regions off banks on the old placement),53e9726 trees with off_banks.tcl at the tree stage (scratch copy),4_cts to 5_1_grt,-1.720,-49.36,,0,,,repair buffers moved off the banks at the tree stage; core_clk -1.82 ns at global route; not taken
isb_core-cts-regions (regions off banks on the new placement),53e9726 with off_banks.tcl at the tree stage (scratch copy),4_cts to 5_1_grt,-1.547,-39.40,,0,,,-5.598 ns after the tree; core_clk -2.52 ns at global route; not taken
isb_core-cts-regions (regions on the new placement),53e9726 (scratch copy),4_cts to 5_1_grt,-1.547,-40.60,,0,,,chain ends on ungated registers; core_clk -0.69 ns at global route; taken in 53e9726
isb_core-grt-6,53e9726,5_1_grt,-1.573,-46.94,-0.215,0,,,sixth pass with core_clk trees by region; WNS includes the forwarded outputs; core_clk worst -0.56 ns at u_regs.s_req_addr[6]
isb_core-eco-6,53e9726,5_4_eco,-1.804,-83.37,0.022,,,,ECO's own figures after the route from -1.551 ns routed; repair estimate +0.300 ns; 458 of 541 new cells moved off the banks; 6612 nets rerouted; 0 antenna pin violations
isb_core-signoff-5,53e9726,signoff,-1.8036,,-0.075135,,,,SIGNOFF FAIL (--release): 26 passed; failed slack clocks electrical record; setup 127 of 14277 endpoints (worst launched in the south channel); port skew 0.84275 ns; htx window -0.042654/-0.075135 ns; 15 slew and 4 load misses; hold DRC LVS IR pass
isb_chip-signoff-5,7596114,signoff,-0.87439,,-0.10387,,,,SIGNOFF FAIL without drc: 26 passed; failed lvs (pending row to remove) and slack; LVS with isb_core inside passes; htx window -0.10085/-0.10387 ns; new spi_miso miss in shift
isb_core-eco2-6,7c12760,5_4_eco2,-0.011,-0.01,0.093,,,,second ECO round on the first round's extraction from -1.804 ns; repair estimate +0.304 ns; 3494 nets rerouted; 1 setup endpoint left; slew and load misses cleared
isb_core-grt-7,23782d3,5_1_grt,-1.573,-39.55,-0.375,0,,,core_clk trunk down the central gap to the south channel; WNS includes the forwarded outputs; core_clk -0.60 ns (TNS -8.81) against -0.56 ns (-16.21); south registers 2.429 to 2.719 ns
isb_core-route-7,23782d3,5_2_route,-0.829,-43.92,-0.580,,,,0 violations; figures from the ECO's first report on sign-off parasitics with the forwarded outputs aside; -1.551 ns at the same point of the sixth pass
isb_core-signoff-6,7c12760,signoff,-0.011404,,-0.072891,,,,SIGNOFF FAIL (--release): 25 passed; failed slack clocks electrical (pending row to remove) record; setup 1 of 14277 endpoints; port skew 0.83749 ns; htx window -0.042467/-0.072891 ns; hold +0.093 ns at fast; DRC LVS IR pass; scan shift passes at slow and fast
isb_chip-signoff-6,7c12760,signoff,-0.92158,,-0.10207,,,,SIGNOFF FAIL without drc: 25 passed; lvs error while isb_core ran and lvs passes in the later lvs and levels run (levels open); htx window -0.099897/-0.10207 ns; spi_miso in shift; flat timing func slow misses only the htx window (-0.039/-0.051 ns)
isb_core-eco3-6,7c12760,5_4_eco3,-0.064,-0.14,0.254,,,,third ECO round from -0.011 ns not taken; repair estimate +0.330 ns; 1284 nets rerouted; 3 setup endpoints; hold at slow only
isb_core-eco-7,23782d3,5_4_eco (stopped),,,,,,,seventh pass's first ECO round stopped by the stage's 120-minute limit in its second antenna round (155 then 13 antenna nets); routed input -0.829 ns (isb_core-route-7)
isb_core-place-8a,f3b4cd2 record (trial scan_chains.tcl),5_1_grt,-1.725,-66.89,-0.228,0,,,chains stitched after a plain global placement without pins and the chain start swapped; HPWL 4201774 um against 3833033; not taken
isb_core-place-8b,f3b4cd2 record (trial scan_chains.tcl),5_1_grt (stopped),,,,116,,,as 8a with pins in the plain placement; HPWL 4000832 um; overflow after 30 extra iterations; not taken
isb_core-place-8c,f3b4cd2 record (trial scan_chains.tcl),3_3_place_gp (crashed),,,,,,,netlist order with the chain start swapped; timing-driven placement stopped on an STA assertion twice
isb_core-place-8d,f3b4cd2 record (trial scan_chains.tcl),5_1_grt,-1.768,-89.30,-1.286,0,,,netlist order with the start swapped from the chain before; core_clk -1.77 ns against -0.60 ns; not taken
isb_core-eco-7 (second attempt),ef23cd7,5_4_eco,-1.212,-71.08,0.053,,,,first ECO round at full priority in 92 min; 7724 nets rerouted; antenna rounds of 155 and 13 nets; 49 slew and 5 capacitance misses left
isb_core-eco2-7,ef23cd7,5_4_eco2,0.076,0.00,0.069,,,,second round on the first round's extraction; 3214 nets rerouted; one antenna round of 26 nets; 6 slew misses left
isb_core-eco2-7-chain,ef23cd7 with chain_starts.tcl (a5cff0f off by default),5_4_eco2 (stopped),,,,,,,second round with chain 3's start swapped; equal to isb_core-eco2-7 up to routing; stopped by the 120-minute limit in its third antenna round
isb_core-signoff-7,ef23cd7,signoff,-0.034325,,-0.077125,,0,931460,SIGNOFF FAIL (--release): 26 passed; failed slack (htx window) clocks (port skew 0.79274 ns) electrical (6 slew) record; setup between registers +0.076 ns; lock DRC LVS IR routing pass
isb_chip-signoff-7,ef23cd7,signoff without drc,-0.1394,,-0.10318,,,,SIGNOFF PARTIAL: 27 passed; open slack (htx window -0.090543/-0.10318 ns and spi_miso in shift -0.1394 ns) levels record; LVS with isb_core inside passes
isb_core-scan-7,ef23cd7,scan-sim,,,,,,,four chains shift at slow and fast with sign-off's delays of isb_core-signoff-7; 125188 timing-check limits without violation
isb_chip-drc-7,ef23cd7,signoff drc,,,,,0,,drc passes but for its pending row (removed): isb_core taken as a black box on its passing run; extra rules and density run; 2654 s; 1066 bond-pad markers not counted
isb_chip-release-7,ef23cd7,signoff --release,-0.1394,,-0.10318,,0,,SIGNOFF FAIL: 27 passed; failed drc (its pending row only) slack (htx window and spi_miso in shift) levels record
isb_core-eco3-8 (first trial),4754f34 before the pin-buffer fix,5_4_eco3,0.048,0.00,0.071,,,,last round on isb_core-eco2-7: 17 buffers on 9 long nets; 9 SRAM pin buffers moved off their pins by the off-bank move; one SRAM input left at 0.605 ns in a timing-only run (isb_core-preview-8)
isb_core-eco3-8,4754f34,5_4_eco3,0.043,0.00,0.071,,,,last round: chain 3 swapped; 17 buffers on 9 long nets; 9 SRAM pin buffers; spi_miso path to buf_4 and sdfrbpq_2; 6 hold buffers; 61 nets rerouted; one SRAM input at 0.603 ns left by rerouted neighbours
isb_core-eco4-8,85f2e8c,5_4_eco4,0.043,0.00,0.071,,,,eco_last.tcl again without the chain swap: one SRAM pin buffer; 2 nets rerouted; no slew or capacitance miss
isb_core-signoff-8,85f2e8c,signoff --record,-0.035232,,-0.076794,,0,932115,SIGNOFF OPEN: 28 passed; open slack (htx window only); setup between registers +0.043 ns; port skew 0.460 ns; electrical clean; spi_miso shift +0.072 ns on the chip's budget; figures recorded in runs/signoff.csv
isb_chip-signoff-8,85f2e8c,signoff --record,-0.091434,,-0.1024,,0,,SIGNOFF OPEN: 28 passed; open slack (htx window only; spi_miso in shift +0.076387 ns) and levels (isb_core OPEN); DRC with extra rules and density passes in 2588 s; LVS with isb_core inside passes; figures recorded in runs/signoff.csv
isb_core-scan-8,85f2e8c,scan-sim,,,,,,,four chains shift at slow and fast with sign-off's delays of isb_core-signoff-8 (chain 3 from the swapped register); 125188 timing-check limits without violation
isb_core-eco5,1dce2a0 and 2ec6005,5_4_eco5,0.043,0,0.071,,0,,htx structure 4 as a last round (eco_htx.tcl): 109 cells new or changed; 240 nets routed again; htx window per edge on its own extraction +0.099 / +0.020 ns at slow; chip pins through the new views +0.020 / -0.027 ns
isb_core-eco6,c570fda,5_4_eco6,0.043,0,0.071,,0,,38 htx cells resized in place (htx_trim.tcl via eco_edit.tcl); 60 nets routed again; htx per edge +0.088 / +0.050 ns at slow on its own extraction; chip pins through the new views +0.017 / +0.011 ns
isb_core-signoff-9,c570fda (sign-off configuration of 0360635),signoff --record,0.042956,,0.050006,,0,932144,SIGNOFF PASS: 29 passed; htx window per edge +0.087873 / +0.050006 ns at slow; figures recorded in runs/signoff.csv
isb_chip-signoff-9,c570fda,signoff --record,0.016618,,0.010685,,0,,SIGNOFF PASS: 30 passed; htx window at the chip pins through the timing view; levels on isb_core-signoff-9; DRC with extra rules and density 2959 s; figures recorded in runs/signoff.csv
isb_core-scan-9,c570fda,scan-sim,,,,,,,four chains shift at slow and fast with sign-off's delays of isb_core-signoff-9; 125188 timing-check limits without violation
isb_core-release-2,42f2ba3,signoff --release,0.042956,,0.050006,,0,932144,SIGNOFF PASS: 30 passed (release bars)
isb_chip-release-2,e1f29a0,signoff --release,0.016618,,0.010685,,0,,SIGNOFF PASS: 31 passed (release bars); levels on isb_core-release-2 and isb_core-signoff-9; goals 5 of 5
isb_chip-antenna-1,c570fda (GDS of isb_chip-signoff-9),antenna-gds,,,,,,,"stricter antenna deck (diode credited from the layer that joins it): 2 nets inside isb_core at 200.0 and 201.4 against 200, within the 220 allowed; 29 min 49 s on one thread"
rebuild-1,19cb4d0,make isb_core-route (empty build folder); make signoff (kept build folder),,,,,,,"stages to detailed route the same from an empty build folder (global route's database differs, its route is the same); ECO rounds, final netlist, GDS and timing views the same as the signed-off build apart from dates; isb_core's sign-off cut off by the machine's shutdown, chip stages and project checks not run"
rebuild-2,d5af7a0,make signoff (empty build folder),,,,,,,"2.0 GHz machine: databases to detailed route the same as rebuild-1's; isb_core-eco stopped at its 120-min limit (error 124), so make signoff failed there"
rebuild-3,bb80040,make signoff (build folder of rebuild-2 to isb_core-eco-parasitics),,,,,,,"first ECO round with the 240-min limit: repair and route about 85 min, first antenna round's route 45 min, 13 nets left for a second; stopped at 139 min to hand in between runs; no stamp written past isb_core-eco-parasitics"
isb_core-grt-10a,4fe302d,5_1_grt (failed),,,,125,,,"tenth pass, NUM_EP 8: tree stage mended (DPL-0036 on a repeater in the gap's closed span); global route stopped with overflow 125 in the bank channels beside the gap after 30 extra iterations; tree stage -1.580 ns, TNS -32.78 ns, core_clk -0.40 ns by placement estimate"
isb_core-grt-10b,4fe302d with 60 extra iterations (c5defca's grt.tcl),5_1_grt,-10.370,-2663.70,-0.362,0,,,"overflow cleared after 42 iterations by detours; worst path crosses the south channel twice, a 400 um net routed as 6.9 mm of guides (1.017 pF)"
isb_core-grt-10c,c5defca,5_1_grt,-8.462,-1954.25,-0.274,0,,4865716,"Metal4 and Metal5 keep 15%; overflow 925 after 5 iterations (2104 before), cleared after 33; 159 nets with guides over 3x their span, all crossing the gap's south mouth"
isb_core-grt-10d,5216be7 (taken back in 3bc1f96),5_1_grt,-10.889,-2345.10,-0.880,0,,,"repeaters of the closed span moved sideways to the logic columns; overflow and detours stayed; not kept"
isb_core-grt-10e,3bc1f96 with -critical_nets_percentage 30 in grt.tcl (working tree; not committed),5_1_grt,-8.912,-1959.82,-1.055,0,,,"critical nets kept through the congestion iterations: overflow 913 after 5 iterations, cleared after 34, detours unchanged; not kept"
isb_core-grt-10-ep6,3bc1f96 with NUM_EP = 6 (scratch clone),5_1_grt,-1.780,-166.39,-0.215,0,,,"like-for-like run at NUM_EP 6: overflow 77 after 5 iterations, cleared after 17; routing usage 672534 against 802249 at NUM_EP 8; not kept"
isb_core-grt-10f,c488828 (taken back in d4e3ed0),5_1_grt,-7.330,-1628.51,-1.443,0,,,"71 configuration registers moved from the channels into the logic columns after global placement; overflow 2499 after 5 iterations, cleared after 43; south mouth demand before rerouting 271995 um (regs 63876); not kept"
isb_core-grt-10g,bad3619,5_1_grt,-2.250,-205.25,-0.273,0,,4872395,"Metal3 keeps 25% and Metal5 10%: overflow 185 after 5 iterations, cleared after 23 without detours; core_clk worst u_host_rd.read_offset[4]"
isb_core-route-10,bad3619,5_3_fillcell,-2.276,-119.53,,,0,,"slow setup with sign-off's extraction before any ECO round (own STA, func.sdc); detailed route of 10g: 0 violations after 6 iterations (15 min 34 s on 8 threads), antenna rounds 81 and 5 nets, 0 antenna violations; stage 29.6 min"
isb_chip-trial-10,bad3619 (isb_core before any ECO round) and e183022,signoff --only lock design grid routing drc lvs,,,,,,,"chip stages on the routed tenth pass in a separate build folder; make keepout-gds failed with 478 NWell and pSD shapes of isb_core row-end fillers in the square, passes after keepout_fillers.tcl; density deck: global figures pass (Metal2 35.81%), AFil.g2 3 windows inside isb_core at 23.98 to 24.37% without decap fill; LVS stops on isb_core without its own sign-off"
isb_core-eco-10,bad3619,5_4_eco,-4.237,-864.17,0.140,,,,"first ECO round of the tenth pass in 91 min: estimated +0.317 ns, routed -4.237 ns (414 endpoints) through repeater nets of 0.81 to 0.95 pF; 274 of 375 new buffers moved off the banks by up to 805 um; 7598 nets routed again; antenna rounds 123 and 11 nets"
isb_core-eco2-10,bad3619,5_4_eco2,-0.528,-1.59,0.147,,,,"second round in 98 min: estimated +0.238 ns; 2558 nets routed again; left an SRAM read net of bank 3 in channel 1 routed long (2.77 kOhm, 0.65 pF) and host_rd paths; 64 slew misses"
isb_core-eco3-10,bad3619,5_4_eco3,-0.310,-0.90,0.156,,,,"last-round script in 42 min: chain 3's start, 81 buffers on long nets, 3 SRAM inputs; no slew or capacitance miss; 13 setup endpoints"
isb_core-eco4-10,bad3619,5_4_eco4,-0.310,-0.90,0.156,,,,"last-round script again in 32 min: 2 nets routed again; 13 setup endpoints left for isb_core-eco-setup"
isb_core-eco-setup-10,6bef64b,5_4_eco_setup,0.082,0.00,0.155,,0,,"cell sizes alone on the fourth round's extraction (setup_sizes.tcl): 6 cells resized, 11 nets routed again in 24 min; no setup, hold, slew or capacitance miss, forwarded outputs aside"
isb_core-eco5-10,af6b569,5_4_eco5,0.047,0.00,0.155,,,,"htx structure 4 (eco_htx.tcl) on the sizing round in 49 min: 109 cells new or changed, 243 nets routed again, antenna rounds 4 and 0; no setup, hold, slew or capacitance miss, forwarded outputs aside; htx window not yet measured"
isb_core-eco6-10,3bd06eb,5_4_eco6,0.049,0.00,0.155,,0,,"36 htx cells resized in place (htx_trim.tcl chosen again for the tenth pass, via eco_edit.tcl); 60 nets routed again, no antenna net; htx per edge +0.062 / +0.046 ns at slow on its own extraction; chip pins +0.007 / +0.019 ns through the new views on the chip trial's layout"
isb_core-signoff-10,3bd06eb,signoff --record,0.061966,,0.045841,,0,973478,"SIGNOFF PASS: 29 passed; setup between registers +0.081849 ns; htx window per edge +0.061966 / +0.045841 ns at slow; figures recorded in runs/signoff.csv"
isb_chip-signoff-10,3bd06eb,signoff --record,0.006992,,0.018915,,0,,"SIGNOFF PASS: 30 passed; htx window at the chip pins through the timing view +0.006992 / +0.018915 ns at slow; levels on isb_core-signoff-10; DRC with extra rules and density 3333 s; figures recorded in runs/signoff.csv"
isb_core-scan-10,3bd06eb,scan-sim,,,,,,,"four chains of 1791 to 1792 registers shift at slow and fast with sign-off's delays of isb_core-signoff-10; 131294 timing-check limits without violation"
isb_chip-antenna-2,3bd06eb (GDS of isb_chip-signoff-10),antenna-gds,,,,,,,"stricter antenna deck (diode credited from the layer that joins it): 4 nets inside isb_core at 200.1 to 200.6 against 200, within the 220 allowed"
isb_core-release-3,5fe5a15,signoff --release,0.061966,,0.045841,,0,973478,SIGNOFF PASS: 30 passed (release bars); 44 min
isb_chip-release-3,5fe5a15,signoff --release,0.006992,,0.018915,,0,,SIGNOFF PASS: 31 passed (release bars); levels and DRC black box on isb_core-signoff-10; 62 min
isb_core-grt-11a,31f32da,5_1_grt,-5.248,-946.40,-1.930,220,,,"eleventh pass; overflow 220 after 5 iterations in the south mouth, cleared after 30; detours through the mouth (runs/isb_core-grt-11.rst)"
isb_core-grt-11c,d346656,5_1_grt,-1.637,-76.69,-0.199,48,,,"Metal3 keeps 20% and Metal5 5%; cleared after 17; core_clk -1.20 ns (slow WNS includes the forwarded outputs)"
isb_core-grt-11f,af26b1a,5_1_grt,-1.696,-40.90,-0.196,367,,,"south channel 40 um wider than the north; 348 of the 367 vertical over the west banks, cleared after 16; core_clk -0.47 ns; same figures as the trial 11e"
isb_core-route-11,d346656,5_3_fillcell,-0.867,-55.42,-0.273,,0,,"detailed route of 11c, 0 violations after two antenna rounds; sign-off's extraction, forwarded outputs aside; first ECO round on it did not converge (runs/isb_core-eco-11.rst)"
isb_core-route-11f,af26b1a,5_3_fillcell,-1.361,-77.53,-0.549,,0,,"detailed route of 11f in 39 min, 0 violations after two antenna rounds, 4 nets over the antenna ratio; sign-off's extraction, forwarded outputs aside"
isb_core-eco-11f,2f4975c,5_4_eco,-0.298,-2.24,-0.038,0,0,,"first ECO round on route-11f in 92 min with slew and load to sign-off's limits: 23 cells for setup, 140 hold buffers, incremental overflow 0, detailed route 0 violations after 7 iterations (first try with the tree's margins: 628 buffers, overflow 822, stalled at 44 to 66 shorts)"
isb_core-eco2-11f,2f4975c,5_4_eco2,0.000,0.00,0.021,1,0,,"second round in 59 min: 4 new buffers, 34 resized, 12 hold buffers; 1036 nets routed again; 0 setup and 0 hold endpoints on its own extraction, worst setup 0.00 ns (ready[13] of context 6), 4 endpoints within 0.05 ns"
isb_core-eco3-11f,2f4975c,5_4_eco3,-0.001,-0.00,0.007,0,0,,"last-round script in 55 min: chain 3 start, 6 SRAM inputs buffered, spi_miso path sized; 23 nets routed again; 1 setup endpoint at -0.001 ns (ready[13] of context 6), no hold miss"
isb_core-eco4-11f,2f4975c,5_4_eco4,-0.001,-0.00,0.022,0,0,,"last-round script again in 26 min: 4 cells new or changed, 4 nets routed again; 1 setup endpoint at -0.001 ns, no hold miss"
isb_core-eco-setup-11f,3dfa897,5_4_eco_setup (first try),-0.005,-0.00,0.022,,0,,"sizing round on eco4-11f in 18 min: 2 pin swaps read +0.082 ns with the swapped nets' parasitics gone, routed -0.005 ns on ready[13] of context 6; not kept"
isb_core-eco-setup-11f2,d7de056,5_4_eco_setup,0.087,0.00,0.022,,0,,"sizing round without pin swaps in 19 min: 4 cells sized up (estimate +0.091 ns), 12 nets routed again; no setup, hold, slew or capacitance miss, forwarded outputs aside"
isb_core-eco5-11f,ac64762,5_4_eco5,0.087,0.00,0.022,,0,,"htx structure 4 (eco_htx.tcl) on the sizing round in 45 min: 109 cells new or changed, 249 nets routed again, antenna rounds 2 and 0 nets; no setup, hold, slew or capacitance miss, forwarded outputs aside; htx window per edge +0.093 / +0.048 ns at the partition, -0.012 / -0.027 ns at the chip pins through its views (slow)"
isb_core-eco6-11f,82693e2,5_4_eco6,0.087,0.00,0.022,,0,,"57 htx cells resized in place (htx_trim.tcl chosen again for the eleventh pass, 10 leaf buffers moved 0.96 um beside their widened inverters) in 54 min; 163 nets routed again, antenna rounds 1, 1 and 0 nets; no setup, hold, slew or capacitance miss, forwarded outputs aside (first try at 48db114 stopped with DPL-0033)"
isb_core-eco7-11f,97d29f9,5_4_eco7,0.087,0.00,0.022,,0,,"last edits in 34 min: core_clk's south trunk turned from MX to its R0 row (PSM-0069 in the final stage's first try) and 6 htx cells of htx_data[3] and [4] resized; 16 nets routed again, antenna rounds 2 and 0 nets; no setup, hold, slew or capacitance miss, forwarded outputs aside"
isb_core-signoff-11,ae6519d (layout flow 97d29f9),signoff --record,-1.445054,,0.056201,,0,967866,"SIGNOFF FAIL: 28 passed, failed slack (2 of 39 items): setup/shift/slow -1.4451 ns on htx_fifo rd_bin to rd_gray under the bound between test trees, output_setup/shift/slow -1.2754 ns at spi_miso (22 of 31 outputs); func setup +0.087377 ns, htx window per edge +0.075153 / +0.056201 ns at slow, hold +0.099764 ns at fast; LVS, DRC, IR, routing, clocks pass; recorded figures not kept in runs/signoff.csv"
isb_core-shift-check-11,da41181,signoff --only slack,-1.2754,,0.056201,,,,"same layout with shift.sdc's bound set between each tree's registers: setup/shift/slow +4.3483 ns on a crossing still bounded; output_setup/shift/slow -1.2754 ns remains (SIGNOFF FAIL, slack only)"
isb_core-shift-feed (what-if),98d3988,sta (scripts/shift_whatif.tcl),1.650,,,,,,"shift at slow on isb_core-eco-parasitics' layout and extraction with flow/isb_core/shift_feed.tcl, the edits' nets estimated: 23 to 0 of 31 outputs missing (spi_miso -1.513 to +1.650 ns); func worst setup unchanged, worst hold within 3 ps"
isb_core-shift-feed (trial round),98d3988 with a trial wrapper that reports hold instead of stopping,5_4_eco8 on 5_3_fillcell (stopped),,,,,0,,"12 buffers legalized, none off a bank; 68 nets routed again, 0 violations after four iterations; antenna round 1 (4 nets) unfinished at hand-in, no database written"
rebuild-4,67f834e,make isb_core-views (empty build folder),0.087,0.00,0.022,,,,"eleventh pass with isb_core-eco8 in the chain: synthesis to isb_core-eco6 in 5 h 34 min, each stage with the figures of its eleventh-pass run (route -1.361 ns, eco -0.298, eco2 0.000, eco3 and eco4 -0.001, eco-setup to eco6 +0.087 ns at slow, hold +0.022 ns at fast); isb_core-eco7 stopped unfinished at hand-in (runs/rebuild.rst)"
