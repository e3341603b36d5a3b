isb_chip-signoff-5: the chip around the sixth pass's isb_core
=============================================================

``make isb_core-views isb_chip-gds`` at commit 7596114 (the chip's GDS
stage was already current on isb_core-eco-6's GDS; the views of isb_core
were built again with each corner's SPEF), then ``signoff run
signoff/isb_chip.toml --only`` with every check but drc (``--out
build/signoff/isb_chip-nodrc``). DRC was not run.

.. code-block:: text

   FAIL  slack        21 of 24 items passed, 91 s
           fail output_setup/shift/slow_1p08V_125C: -0.87439 ns (at least 0), u_core/spi_miso to spi_miso; 1 of 31 endpoints miss, by 0.8744 ns in all
           fail output_setup/func/slow_1p08V_125C: -0.10085 ns (at least 0), u_core/htx_data[9] to htx_data[9]; 20 of 26 endpoints miss, by 1.177 ns in all
           fail output_hold/func/slow_1p08V_125C: -0.10387 ns (at least 0), u_core/htx_mark[1] to htx_mark[1]; 20 of 26 endpoints miss, by 1.675 ns in all
   FAIL  lvs          25 of 26 items passed, 644 s
           fail pending/inside/isb_core: nothing fails under the pending row isb_chip:lvs:inside/isb_core: remove the row
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL isb_chip (not signed off): 26 passed; failed: lvs, slack; open: levels, record; not applicable: frozen, rebuilt, faults; not run: drc

LVS passes at the chip with isb_core inside (its pending row is removed).
The htx window at the chip pins is -0.101 ns setup and -0.104 ns hold at
slow (-0.125 / -0.110 ns in isb_chip-signoff-4).

New miss: spi_miso in shift at slow, -0.874 ns. Through isb_core's timing
model, core_clk's falling edge reaches spi_miso 7.379 ns after isb_core's
core_clk pin; the pads add 0.775 ns (core_clk in) and 4.233 ns (spi_miso out
at 8 pF), against the chip's 20 ns half period less 8 ns of external delay.
Inside isb_core (isb_core-signoff-5, shift, slow) the same path meets its
own budget of 12.03 ns of output delay with 0.249 ns to spare: its clock
reaches the SPI shift register through core_clk's tree, nine buffers and
seven delay buffers (``delaybuf_25`` to ``delaybuf_31``, 0.85 ns) ahead of
the SPI test-clock mux and eleven stages after it, 6.02 ns in all. So
isb_core's shift budget for spi_miso is 0.98 ns looser than what the chip's
pads leave (8 ns outside, 4.233 + 0.775 ns of pads: 12.99 ns), and the
tree's balancing delay ahead of the mux now uses it.
