isb_core-signoff-1: the first complete sign-off of the partition
=================================================================

``signoff run signoff/isb_core.toml --record`` on the final database of run
isb_core-route-3, configuration at commit 518582d, in two invocations: every
check but DRC (``--only``, recorded in runs/signoff.csv), and DRC alone
(``--only drc``), because a first run that held both levels' DRC at once ran
the machine out of memory and its main process was killed. Its lines:

.. code-block:: text

   PASS  lock, design, size, structure, equiv, bench, placement, crossings,
         coverage, parasitics, corners, gatesim, power, grid, macros,
         constrained, exceptions, sdc, rtl, ir, mutants, lvs, goals
   OPEN  antenna      0 of 1 items passed, 298 s
   OPEN  electrical   5 of 19 items passed, 460 s
   OPEN  slack        31 of 39 items passed, 462 s
   OPEN  clocks       14 of 19 items passed, 641 s
   OPEN  routing      4 of 8 items passed, 759 s
   SIGNOFF PARTIAL isb_core (not signed off): 23 passed; open: routing, antenna, slack, clocks, electrical; ...; not run: drc
   figures: ... power_mw=47.234 period_ns=11.428 setup_slack_ns=-0.77351 hold_slack_ns=-5.5869 timed_endpoints=31264

Every open item has a row in signoff/pending. The main ones:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.77351 ns (at least 0), u_regs.read_addr[4]$_DFFE_PN0P_/Q to u_regs.rsp_rdata[2]$_DFFE_PN0P_/D; 12 of 14165 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -0.11895 ns (at least 0), u_htx_ddr.g_data[0].u_data.fall_q$_DFF_NN0_/Q to htx_data[0]; 14 of 26 endpoints miss
   fail output_hold/func/slow_1p08V_125C: -0.069051 ns (at least 0), u_htx_ddr.g_data[1].u_data.rise_q$_DFF_PN0_/Q to htx_data[1]; 12 of 26 endpoints miss
   fail hold/shift/slow_1p08V_125C: -5.5869 ns (at least 0), hevt[0] to u_hevt_rx.sample[0]$_DFF_PN0_/D; 84 of 14154 endpoints miss
   fail nets: 2 nets break an antenna rule: net21182 ... (ratio 206.86, at most 200.00), cfg_interval[8] ... (ratio 482.01, at most 200.00)
   fail capacitance/func/slow_1p08V_125C: 41 pins over; worst _46163_/Y 400.6 fF (at most 300)
   fail rules/Min_Area/Metal2: 8743 in .../routing/violations.txt

Worst setup path (``timing/func/slow_1p08V_125C/setup.rpt``, clock buffers
left out): the read-address decode of the SPI registers drives 400 fF twice
before the read mux, and three hold delay cells sit on the same path.

.. code-block:: text

     3   18.7716    0.1438    0.3987    3.5024 ^ u_regs.read_addr[4]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     3  400.6217    2.5679    1.8842    5.5311 ^ _46163_/Y (sg13g2_nor2_2)
     3  396.0313    1.5677    2.0963    7.6274 v _46164_/Y (sg13g2_inv_2)
     1    7.9835    0.0839    0.6987   12.7276 ^ hold29501/X (sg13g2_dlygate4sd3_1)
     1    8.7904    0.0859    0.7040   13.5581 v hold27277/X (sg13g2_dlygate4sd3_1)
     1    6.5868    0.0761    0.6602   14.2970 ^ hold27278/X (sg13g2_dlygate4sd3_1)
                                       -0.7735   slack (VIOLATED)

IR drop (``ir``): 0.513% on VSS and 0.424% on VDD of the 2% share, with the
chip testbench's workload activity (47.2 mW). Functional hold meets at every
corner; the shift-mode hold misses are the functional inputs' D pins, which
scan_en deselects.

DRC (``--only drc``, its own invocation), from the decks' reports::

    front     0 markers
    wells     0
    back     31   M2.b 17, M2.a 14 (at SRAM pins, y = 2103.29 um)
    extra1    0
    extra2    0
    extra3    0
    extra5   40830   M2.d 35,933, M3.d 3,763, M4.d 1,134

The kit's maximal deck and one more deck were still running after 97 minutes
when the work stopped, so their markers are not counted here.

The minimum-area markers come from the ECO: it extracted parasitics before
writing the database, and extract_parasitics drops the router's patches. A
count of the RECT entries in each database's wires (a scratch script, not
committed) shows it::

    5_3_fillcell.odb (detailed route): 73248 patches on 30933 nets
    5_4_eco.odb (after the ECO):       0 patches on 0 nets

eco.tcl now writes the database first. Run again with that change (commit
03651ce, same parasitics), the ECO gave the same slack lines and a database
with its patches::

    5_4_eco.odb (ECO, database written before extraction): 73590 patches on 31138 nets

That database has not been through the final stages, GDS or sign-off.
