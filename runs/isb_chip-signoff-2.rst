isb_chip-signoff-2: second pass, the chip around isb_core-route-4
===================================================================

``make signoff`` in the same clone, ``signoff run signoff/isb_chip.toml`` on
the chip built by ``make isb_chip-gds`` (run isb_chip-route-2: detailed route
0 violations, 0 antenna nets), pending file of commit aa72bbe.

.. code-block:: text

   PASS  25 checks, among them antenna, crossings, clocks, routing, gatesim,
         power, ir, mutants, coverage, bench
   OPEN  slack, constrained, lvs, levels, record (each under its pending row)
   ERROR drc          2 of 3 items passed, 3898 s
           error run: klayout exited with 1: ERROR: SignalException: SIGTERM in Executable::execute; see .../drc/extra4.log
           note: decks.extra_rules = false holds only over 10,000 cells, and this design has 233: the extra rules were run
   SIGNOFF FAIL isb_chip (not signed off): 25 passed; failed: drc; open: lvs, slack, constrained, levels, record

DRC was not judged. The chip's top has 233 cells, so the tool runs the kit's
extra rules as well, six decks at once on the flat chip with isb_core and the
fill inside. Three of them grew to 13 to 19 GB each and took the machine to
under 200 MB of free memory, so they were stopped one at a time (extra4,
extra5 and extra3, at 05:27, 05:31 and 05:52). The main rules' two tiled decks
had then run for 45 and 40 minutes (18 GB and 11 GB), the back-end one at
rule 94 of the 542 that the same deck runs on isb_core, and were stopped at
06:14 so that the run could finish and be recorded. The first pass's attempt
had passed 26 GB and was stopped too. Two decks finished. The well rules found
no marker. The density deck (42 minutes) found 145, which the run did not
count since the DRC check as a whole could not finish, in
``drc/density.lyrdb``::

   M2Fil.h 52, M5Fil.h 40, M4Fil.h 15, M1Fil.h 14, M3Fil.h 14, AFil.g2 3,
   AFil.g 1, GFil.g 1, M1.j 1, M2.j 1, M3.j 1, M5.j 1, TM1.c 1

so the chip's own fill does not yet meet the kit's density rules.

Against isb_chip-signoff-1: the shift-mode hold on hevt is gone (functional
inputs held low in shift), test_mode's pad no longer drives the whole die
(its core pin has a buffer), power now counts isb_core (95.7 mW, 46.8 of it
in isb_core, 48.9 in the pads), and the IR split is 0.964% (VDD) and 1.179%
(VSS) of the 3% allowed.

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -6.9331 ns (at least 0), u_core/htx_data[5] to htx_data[5]; 25 of 26 endpoints miss
   fail clock/func: 2 register clock pins have no clock: u_core/bc_clk, u_core/htx_clk
   fail endpoints/func: 4 endpoints are unconstrained: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   error inside/isb_core: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The htx window at the chip pins comes from the project's flat timing (both
final netlists and sign-off parasitics, ``make flat-timing``)::

   FAIL htx window rise              data -1.326 to +0.843 ns from htx_clk, setup slack 0.061 (htx_data[0]), hold slack -0.384 (htx_mark[3])
   FAIL htx window fall              data -1.059 to +1.122 ns from htx_clk, setup slack -0.147 (htx_data[5]), hold slack -0.056 (htx_mark[3])
   PASS lrx capture rise             18 registers, setup slack 2.140 (u_core/u_lrx_capture.u_ddr_in.q_rise[7]$_DFF_P_/D), hold slack 2.544 (...)
   PASS lrx capture fall             18 registers, setup slack 2.676 (u_core/u_lrx_capture.u_ddr_in.q_fall[0]$_DFF_P_/D), hold slack 2.475 (...)

That is the slow corner; the fast corner passes both windows (hold slack
+0.035 ns on htx_mark[3]) and lrx capture (hold +0.43 ns). The first pass had
missed by 0.066 ns (rise hold) and 0.109 ns (fall setup).

The per-bank table (runs/isb_core-banks.csv, ``make bank-report`` on the same
flat runs): request setup +8.01 ns or more and return setup +0.86 ns or more
at slow, hold +0.085 ns or more at fast.
