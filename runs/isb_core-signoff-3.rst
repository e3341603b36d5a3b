isb_core-signoff-3: the current design through sign-off
========================================================

``signoff run signoff/isb_core.toml --out build/signoff/isb_core`` (the
command of ``make signoff-core``) on the final database that ``make
isb_core-views`` built from isb_core-eco-3 at commit 8c6094b. It is the first
sign-off of the RTL of 2e98635. The run took 47 minutes.

.. code-block:: text

   PASS  design, size, structure, bench, antenna, placement, equiv, coverage,
         parasitics, corners, gatesim, constrained, exceptions, sdc, macros,
         power, rtl, mutants, lvs, drc, routing
   FAIL  crossings    9 of 11 items passed
   OPEN  electrical   7 of 19 items passed
   FAIL  slack        35 of 41 items passed
   FAIL  grid         6 of 7 items passed
   FAIL  clocks       28 of 29 items passed
   ERROR ir           0 of 1 items passed
   FAIL  goals        2 of 3 items passed
   OPEN  record       12 of 18 items passed
   SIGNOFF FAIL isb_core (not signed off): 22 passed; failed: crossings, grid, ir, slack, clocks, goals; open: electrical, record

What passed for the first time on this RTL: hold in both modes at every
corner, the clock checks (slew, skew at the port registers), DRC and LVS with
265,594 decap cells in the fill, and every digital port buffered.

.. list-table:: worst slack (ns) by mode and corner
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - -3.046
     - -0.077 (htx window)
   * - func
     - typical
     - +0.058
     - +0.026
   * - func
     - fast
     - +0.110
     - +0.019
   * - shift
     - slow
     - -2.846 (spi_miso)
     - +0.184
   * - shift
     - typical
     - +0.837
     - +0.089
   * - shift
     - fast
     - +3.004
     - +0.019

The failures and their causes:

* ``setup/func/slow``: -3.046 ns, ``u_regs.read_addr[0]`` to
  ``u_regs.local_word[16]``, 114 endpoints. The ECO's repeater nets, see
  isb_core-eco-3. The same nets give the 13 slew misses (6.743 ns at
  ``wire30250/A``) and the 791 fF capacitance miss under electrical.
* ``output_setup/func`` and ``output_hold/func`` at slow: the htx window,
  -0.015 and -0.077 ns (runs/isb_core-htx-structures.rst).
* ``output_setup/shift/slow``: -2.846 ns on spi_miso, 23 of 31 outputs. The
  tree put 37 delay buffers (``delaybuf_6`` to ``delaybuf_42_core_clk``,
  4.1 ns at slow) ahead of the SPI test-clock mux, and the shift register's
  launch comes 9.2 ns after core_clk.
* ``grid``: ``176 supply pins are on no net of their kind (global_connect ties
  cells that were added late): htx_spine_htx_mark_3_inverter/VDD, ...``. The
  htx spine and DDR cells are dont_touch, and global_connect skips those. The
  same pins stop ``ir`` (``the current of htx_spine_htx_mark_3_inverter ...
  cannot be counted``).
* ``crossings``: ``27 crossings with no [[crossing]] entry:
  u_hevt_rx.itp_data[23] (hclk) to u_scheduler.itp_capture_delta[9]``. The
  netlist names the ITP holding register by its output. With the entry
  renamed (commit 7c5a29b), ``signoff run --only crossings`` on the same
  database gives ``PASS crossings 11 of 11 items passed``.
* ``clocks`` and ``slack``: also fail on pending rows whose items now pass
  (clock slew at typical, hold in both modes), which are removed.
* ``goals``: ``die_area_um2: 8.6839e+06 (at most 8.6811e+06)``. The outline
  script sizes the die from the synthesized logic area, which gives 2,945.28 um
  on this RTL against the 2,944.32 um fixed at RTL freeze.

Figures from ``report.json``: 31,759 logic cells (41,754 synthesized with
buffers and ties), 50,475 placed cells, utilization 56.8%, wire 5.36 m,
power 47.9 mW on the workload (28.4 mW of it in the clock network), 0 router
violations, 0 DRC markers.

Not run
-------

* The kit's extra DRC rules (``decks.extra_rules`` is false above 10,000
  cells) and density at this level.
* IR drop, which could not be computed (see grid).
