isb_core-signoff-4: sign-off of the fifth pass
==============================================

``signoff run signoff/isb_core.toml --out build/signoff/isb_core`` on the
database of isb_core-eco-4 (commit 8a75e7f), 56 minutes, most of it in the
routing check (2968 s over its tiles) and DRC (the kit's main rules).

.. code-block:: text

   PASS  26 checks, among them grid, ir, drc, lvs, routing, antenna, goals,
         crossings, equiv, rtl, gatesim, power, coverage, mutants, corners
   FAIL  clocks       24 of 28 items passed
   OPEN  electrical   7 of 19 items passed
   OPEN  slack        36 of 39 items passed
   OPEN  record       11 of 18 items passed
   SIGNOFF FAIL isb_core (not signed off): 26 passed; failed: clocks; open: slack, electrical, record

Against isb_core-signoff-3:

=================================  =====================  =====================
item                               isb_core-signoff-3     this run
=================================  =====================  =====================
setup, func, slow                  -3.046 ns              -3.131 ns
output window (htx), setup, slow   -0.015 ns              -0.054 ns
output window (htx), hold, slow    -0.077 ns              -0.052 ns
setup, shift, slow                 -2.846 ns (spi_miso)   +1.342 ns
hold, func, fast / shift, fast     +0.019 / +0.019 ns     +0.025 / +0.025 ns
grid                               176 pins on no net     pass
IR drop                            not computed           0.832% (9.98 mV)
die area                           8,683,864 um2          8,681,033 um2
crossings                          9 of 11                11 of 11
clock pin slew, typical            86.9 ps                160.2 ps (one pin)
port skew, func, core_clk          pass                   1.091 ns (limit 0.5)
=================================  =====================  =====================

What closed: the shift-mode outputs (the test-clock muxes' delay chains are
gone: the SPI test clock arrives at 4.42 ns at slow against core_clk's 2.87),
the spine's supply pins and with them IR, the die area, the crossing list.
The register read no longer appears among the setup misses.

What failed:

* ``setup/func/slow``: ``-3.1307 ns (at least 0), u_scheduler.gr_ep[0]$_DFF_PN0_/Q
  to u_host_rd.grant_entry[4][1]$_DFFE_PP_/D; 166 of 14281 endpoints miss``.
  The ECO's repeater nets routed around the banks (isb_core-eco-4,
  isb_core-eco-5-study). Typical and fast meet (+0.036, +0.097 ns).
* ``electrical``: 18 slew misses at slow (``wire23580/A 4.611 ns``) and three
  load misses (``read_tag[1]`` of bank 3, 951.6 fF), the same nets.
* ``clocks``: ``port_skew/func/slow_1p08V_125C/core_clk: 1.0907 ns (at most
  0.5), u_buffer.g_channel[1].g_bank[2].u_bank.data[38]$_DFF_P_/CLK at 3.959,
  mean 2.868``. The chain stitching ended chain 2 on a bank data register,
  which its bank gate's tree clocks late, and scan_out is a timed port in func.
  And ``slew/func/typ_1p20V_25C: 160.24 ps (at most 150),
  u_spi_slave.shift_in[27]$_DFF_PN0_/CLK; 1 of 6814 pins over``, on the SPI
  tree, which one mux now drives since the tree no longer clones it. Neither
  was in signoff-3 and neither is listed in signoff/pending at this run, so
  the check fails rather than stays open.
* ``slack`` htx window: ``output_setup/func/slow_1p08V_125C: -0.054172 ns``
  (htx_data[7]) and ``output_hold/func/slow_1p08V_125C: -0.052006 ns``
  (htx_data[15]); met at typical and fast. The spine is the same as in
  signoff-3.

Figures from ``report.json``: 31,820 logic cells (41,778 synthesized), 51,303
placed, utilization 57.0%, 6,808 registers, wire 5.23 m, power 46.9 mW (27.4
mW in the clock network), IR drop 0.832%, 0 router violations, 0 DRC markers.

Not run: the kit's extra DRC rules (``decks.extra_rules`` is false above
10,000 cells) and density at this level.
