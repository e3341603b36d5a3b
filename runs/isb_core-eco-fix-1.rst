isb_core-eco-fix-1: the first pass's routed database with the ECO's write order fixed
=====================================================================================

The timing ECO of run isb_core-route-3 had written its database after
extracting parasitics, which drops the router's minimum-area patches, and
sign-off's DRC found 40,830 M2.d to M4.d markers. eco.tcl now writes first
(b5dd001). This run takes the same routed database through the fixed ECO,
``do-finish`` and ``do-gds``, and checks it with ``signoff run --only
drc,routing`` and ``--only timing``. The decks leave out the kit's extra rules,
as a release of this size does (``[decks] extra_rules = false``, 2de8f9a).

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 423 s
           fail pending/rules/*: nothing fails under the pending row isb_core:routing:rules/*: remove the row
   FAIL  drc          3 of 4 items passed, 1718 s
           fail pending/*: nothing fails under the pending row isb_core:drc: remove the row
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

Both fail only on their stale pending rows. The router's checker finds no
violation, and the kit's main rules (590 of them) no marker, which includes
the 31 M2.a/M2.b markers at SRAM pins of the first run. DRC took 29 minutes,
22 of them in the well rules.

Timing is the same as in isb_core-signoff-1 to the picosecond (the ECO repeats
exactly), setup -0.77351 ns on the register read mux. The ECO's own figure
after extraction was +0.008 ns. Its extraction reads the decode net at
0.350 pF where sign-off's slow corner reads 0.392 pF, and its hold repair had
put a 0.7 ns delay cell (hold29501) on that path. The fix for the next pass
goes into the flow's constraints (max transition 1.0 ns and max capacitance
0.2 pF for repair) and into the ECO's hold repair, which now keeps 0.3 ns of
setup (2de8f9a).

With the shift-mode constraints of 39e1213 (functional data inputs held low,
a generated clock on each test-mux output), ``--only timing`` on this database
gives:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 190 s
   FAIL  clocks       26 of 29 items passed, 190 s
           fail pending/port_skew/shift/*: nothing fails under the pending row isb_core:clocks:port_skew/shift/*: remove the row
   fail hold/shift/slow_1p08V_125C: -3.162 ns (at least 0), u_htx_fifo.u_fifo.wr_gray[0]$_DFFE_PN0P_/Q to u_htx_fifo.u_fifo.g_sync[0].u_wr_to_rd.sync_stage1$_DFF_PN0_/D; 63 of 14108 endpoints miss

The port skew in shift passes (3.16 ns before), and the hold misses on the
functional inputs are gone. What stays in shift is hold on 63 D pins between
registers on different test trees, paths that shift does not use (scan_en = 1
selects SCD) but that the kit's Liberty checks without a condition on SCE.
