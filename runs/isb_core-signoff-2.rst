isb_core-signoff-2: second pass, from a clean checkout
======================================================

``make signoff`` in a fresh clone at commit 524369b (build/ empty; the
pending file of commit 975f0ac), ``signoff run signoff/isb_core.toml`` on the
final database of run isb_core-route-4, every check and DRC in one
invocation. The kit's extra rules are left out, as a release of this size
leaves them out (``[decks] extra_rules = false``).

.. code-block:: text

   PASS  lock, design, size, structure, bench, equiv, coverage, placement,
         gatesim, crossings, parasitics, corners, mutants, grid, constrained,
         exceptions, sdc, power, macros, ir, rtl, lvs, goals
   FAIL  antenna      1 of 2 items passed, 183 s
           fail pending/nets: nothing fails under the pending row isb_core:antenna:nets: remove the row
   OPEN  electrical   5 of 19 items passed, 270 s
   FAIL  slack        27 of 39 items passed, 274 s
   FAIL  clocks       26 of 29 items passed, 384 s
           fail pending/port_skew/shift/*: nothing fails under the pending row isb_core:clocks:port_skew/shift/*: remove the row
   FAIL  routing      5 of 6 items passed, 612 s
           fail pending/rules/*: nothing fails under the pending row isb_core:routing:rules/*: remove the row
   PASS  lvs          10 of 10 items passed, 1093 s
   FAIL  drc          3 of 4 items passed, 1918 s
           fail pending/*: nothing fails under the pending row isb_core:drc: remove the row
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   FAIL  record       13 of 18 items passed, 0 s
           fail setup_slack_ns: -3.5595, recorded as -0.77351 (within 0.229)
   SIGNOFF FAIL isb_core (not signed off): 23 passed; failed: routing, antenna, drc, slack, clocks, record; open: electrical

The tool reads the pending file when a run starts. The rows of this pass
were written from a pre-check (``--only slack,clocks,electrical,antenna,
constrained`` on the same database) while the run was already going, so the
run judged the first pass's rows: four of them no longer had a failure under
them (antenna, port skew in shift, routing rules, DRC), and the new timing
items had none. signoff/pending now holds a row for each failure of this run
and none that it does not need, and a row for the record check, since
runs/signoff.csv keeps the first pass's figures.

What this pass closed against isb_core-signoff-1: DRC under the kit's main
rules has no marker (40,861 before), the router's checker finds no
violation, no net breaks an antenna rule (2 before), and port skew in shift
passes (3.16 ns before). IR drop is 0.768% of the 2% share (9.2 mV), power
46.8 mW, 49,926 placed cells, 56.4% utilization.

What got worse: setup at the slow corner is -3.56 ns over 84 endpoints
(-0.774 ns over 12 before), all on the register read mux, for the reasons
in isb_core-route-4. The ECO's hold repair, which now keeps 0.3 ns of setup,
left 8 hold misses at the fast corner (-0.155 ns) in the SPI shift register's
scan path. The htx window misses by -0.151 ns (setup) and -0.393 ns (hold,
htx_mark[0]) at slow. The DDR registers' clocks had been evened to 0.076 ns
after the tree, so the routed tree and the ECO spread them again, and the
marks on the north edge are the latest.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -3.5595 ns (at least 0), u_regs.read_addr[2]$_DFFE_PN0P_/Q to u_regs.rsp_rdata[25]$_DFFE_PN0P_/D; 84 of 14160 endpoints miss, by 73.34 ns in all
   fail hold/func/fast_1p32V_m40C: -0.15471 ns (at least 0), u_spi_slave.shift_out[28]$_DFF_NN0_/Q to u_spi_slave.shift_out[29]$_DFF_NN0_/SCD; 8 of 14127 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -0.15092 ns (at least 0), u_htx_ddr.g_data[5].u_data.fall_q$_DFF_NN0_/Q to htx_data[5]; 9 of 26 endpoints miss
   fail output_hold/func/slow_1p08V_125C: -0.39302 ns (at least 0), u_htx_ddr.g_mark[0].u_mark.rise_q$_DFF_PN0_/Q to htx_mark[0]; 20 of 26 endpoints miss
   fail hold/shift/slow_1p08V_125C: -3.2499 ns (at least 0), u_htx_fifo.u_fifo.wr_gray[0]$_DFFE_PN0P_/Q to u_htx_fifo.u_fifo.g_sync[0].u_wr_to_rd.sync_stage1$_DFF_PN0_/D; 63 of 14108 endpoints miss
   fail slew/func/typ_1p20V_25C: 584.76 ps (at most 150), u_spi_slave.command_addr[5]$_DFFE_PN0P_/CLK; 31 of 6757 pins over
   fail capacitance/func/slow_1p08V_125C: 48 pins over; worst wire30508/X 505.2 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_lrx_clk_int/X 16 (at most 8)

Shift-mode hold is now on D pins between registers of different test-mode
trees, which shift does not use (scan_en = 1 selects SCD) but which the
kit's Liberty checks without a condition on SCE. The flow repairs hold in
functional mode only.
