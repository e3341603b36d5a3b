isb_chip-signoff-3: the chip around the current isb_core, without DRC
=====================================================================

``make -o isb_core-views isb_chip-gds`` at commit 8c6094b, on the views and
GDS of isb_core-eco-3, then ``signoff run signoff/isb_chip.toml --only`` with
every check but drc (``--out build/signoff/isb_chip-nodrc``). DRC was left
out because its decks need 8 to 10.5 GB each and read isb_core flat
(isb_chip-drc-3), beside isb_core's own sign-off on the same machine.

.. code-block:: text

   PASS  26 checks, among them grid, routing, antenna, crossings, electrical,
         clocks, constrained, power, ir, gatesim, mutants, coverage, bench
   OPEN  slack        21 of 24 items passed
   OPEN  lvs          25 of 26 items passed
   OPEN  levels       0 of 1 items passed
   OPEN  record       12 of 17 items passed
   SIGNOFF PARTIAL isb_chip (not signed off): 26 passed; open: lvs, slack, levels, record; not run: drc

Against isb_chip-signoff-2, the htx window at the chip pins went from -0.161
(setup) and -0.410 ns (hold) at slow to -0.069 and -0.074 ns, with the spine
inside isb_core. The project's flat timing (``make flat-timing
SIGNOFF_CHIP=build/signoff/isb_chip-nodrc``) reads -0.011 ns setup and
-0.041 ns hold for the window at slow and passes at fast::

    FAIL htx window rise   data -0.971 to +0.749 ns from htx_clk, setup slack 0.178 (htx_data[9]), hold slack -0.041 (htx_data[2])
    FAIL htx window fall   data -0.894 to +1.016 ns from htx_clk, setup slack -0.011 (htx_data[2]), hold slack 0.099 (htx_mark[3])
    flat timing func fast: PASS

The shift-mode output miss grew to -3.777 ns on spi_miso, from isb_core's
own shift output row (isb_core-signoff-3). The constrained check now passes,
since the scan outputs carry their budget. LVS and levels wait for isb_core
to pass its own sign-off.

The picture (isb_chip-signoff-3.png) shows the pads, the core ring, the
TopMetal2 straps over isb_core and the seal ring.

Not run
-------

* DRC of the chip, and the kit's density deck on the new GDS, whose isb_core
  now carries decap cells in its fill for AFil.g2.
* The per-bank report and the IR split, which read the chip's full sign-off.
