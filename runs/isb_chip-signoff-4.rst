isb_chip-signoff-4: the chip around the fifth pass's isb_core
=============================================================

``make -o isb_core-views isb_chip-gds`` at commit 8a75e7f, on the views and
GDS of isb_core-eco-4, then ``signoff run signoff/isb_chip.toml --only`` with
every check but drc (``--out build/signoff/isb_chip-nodrc``). DRC ran alone
afterwards (isb_chip-drc-4). Picture: runs/isb_chip-signoff-4.png.

.. code-block:: text

   OPEN  slack        21 of 24 items passed, 104 s
   OPEN  lvs          25 of 26 items passed, 785 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  record       12 of 17 items passed, 0 s
   SIGNOFF PARTIAL isb_chip (not signed off): 26 passed; open: lvs, slack, levels, record; not applicable: frozen, rebuilt, faults; not run: drc

The shift-mode output miss at the chip pins is gone (spi_miso -3.777 ns in
isb_chip-signoff-3), as in isb_core. The htx window at the chip pins, through
isb_core's timing model:

=====================  ======================  ======================
item                   isb_chip-signoff-3      this run
=====================  ======================  ======================
output setup, slow     -0.069 ns               -0.125 ns (htx_data[7])
output hold, slow      -0.074 ns               -0.110 ns (htx_data[15])
output setup, typical  met                     -0.004 ns (htx_data[7])
=====================  ======================  ======================

The project's flat timing on this run and isb_core-signoff-4 (``make
flat-timing SIGNOFF_CHIP=build/signoff/isb_chip-nodrc``, after 52369f8)::

    FAIL setup                        worst -3.131 ns, total -120.070 ns
    FAIL htx window rise              data -1.001 to +0.793 ns from htx_clk, setup slack 0.159 (htx_mark[0]), hold slack -0.049 (htx_data[15])
    FAIL htx window fall              data -0.881 to +1.068 ns from htx_clk, setup slack -0.051 (htx_data[7]), hold slack 0.136 (htx_mark[3])
    flat timing func slow: FAIL (setup, hold, htx window rise, htx window fall)
    flat timing func fast: PASS
    flat timing shift slow: PASS
    flat timing shift fast: PASS

Flat timing reads -0.051 / -0.049 ns for the window where the timing model
gives -0.125 / -0.110 ns. Before 52369f8, flat timing in shift found -10.712
ns of setup on the register read: isb_core's shift constraints bound the
crossings between its test-mode trees, and at the chip those clocks did not
exist, so the bound fell on every register. The flat run now creates them on
isb_core's clock muxes and reads +1.342 / +0.165 ns at slow, isb_core's own
figures.

``make ir-levels`` passes (isb_core VSS 0.832%, VDD 0.221%; the chip 0.0%),
``make utilization`` gives 53.00%, and ``make bank-report`` wrote
runs/isb_core-banks.csv. ``make project-checks-bad`` fails each script on its
bad input, as it must.

Coverage is 99.8% of lines and of branches; mutants 29 of 30 and 18 of 20
(the same three survivors as before); power 48.7 mW; IR 0.0% at the chip.
LVS and levels wait for isb_core's own sign-off.
