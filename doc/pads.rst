ISB chip pads and board timing
==============================

The ISB chip has 88 pads, 22 on each side of a 3,681.72 um square die, around
the ``isb_core`` partition. Their order is set by flow/isb_chip/pad_plan.tcl,
and flow/isb_chip/pads.tcl places each pad at its plan offset from the chip's
core origin (368.64, 366.66 um) on a 1 um IO site. Every pad cell carries a
70 x 70 um bond pad centred on it on the side towards the die edge, so a pad's
centre in the table is also the centre of its bond pad. The four corner cells
(sg13g2_Corner) have no bond pad and are not listed. The supplies are 4 core
pairs (VDD, VSS) and 4 IO pairs (IOVDD, IOVSS).

Pad list
--------

Pads are numbered counter-clockwise as seen from above, the view of the
layout, starting at the north end of the west side. Each centre is measured
from the die's south-west corner, along y on the west and east sides and
along x on the north and south sides. The drive is the output pad's rating.
Every input is driven in sign-off by an sg13g2_buf_8. The last column gives
the clock that times the pin in functional mode, as flow/isb_chip/func.sdc
defines it.

``make pads-doc`` writes the table from the pad plan, rtl/isb_chip.v and the
constraints, so it needs no database. Its centres agree with every pad of the
routed ``isb_chip``.

.. include:: pads_table.rst

Board timing
------------

The budgets at the pins are those of *ISB chip interface*, section "Pin
timing". The figures below come from the project's flat timing (``make
flat-timing``), which times ``isb_chip`` with the netlist and extracted
parasitics of ``isb_core`` inside it, on the layouts of isb_chip-signoff-10 and
isb_core-signoff-10, the tenth pass, whose last ECO round is that of commit
3bd06eb (runs/isb_core-signoff-10.rst). The slow corner is 1.08 V and 125 C,
the fast one 1.32 V and -40 C, both with 5% OCV. Every output drives 8 pF, and
the constraints take every clock at a 50% duty cycle.

Each figure is the slack in ns beyond the budget at the pins, so a positive
figure is margin that the board keeps and a negative one is a miss. The log
reports the worst path of each clock. Where that path lies inside the chip,
the figure only bounds the pins' own slack from below, and the table marks it
"at least".

Functional mode
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - pins
     - budget at the pins
     - slow: setup, hold
     - fast: setup, hold
     - figure from
   * - core_clk
     - 11.428 ns period (87.5 MHz), uncertainty 0.35 ns setup and 0.05 ns hold
     - 0.08, 0.16
     - 5.41, 0.07
     - worst core_clk paths, inside ``isb_core``
   * - rst_n, spi_cs_n
     - asynchronous, at their registers within 11.428 ns, no hold check
     - at least 2.51, not checked
     - at least 7.66, not checked
     - worst path under a max-delay bound
   * - lrx_data, lrx_ctl, registers on the rising lrx_clk edge
     - within +/-1.0 ns of both lrx_clk edges
     - 1.848, 2.993
     - 5.919, 0.569
     - own paths, 18 registers
   * - lrx_data, lrx_ctl, registers on the falling lrx_clk edge
     - within +/-1.0 ns of both lrx_clk edges
     - 2.493, 2.494
     - 6.182, 0.460
     - own paths, 18 registers
   * - htx_data, htx_mark, half on the rising htx_clk edge
     - launched within +/-0.8 ns of the htx_clk edge
     - 0.076, 0.106
     - 0.465, 0.199
     - own paths
   * - htx_data, htx_mark, half on the falling htx_clk edge
     - launched within +/-0.8 ns of the htx_clk edge
     - 0.084, 0.099
     - 0.208, 0.487
     - own paths
   * - hevt
     - valid 2 to 12 ns after the rising hclk edge
     - at least 5.97, at least 0.40
     - 7.49, at least 0.11
     - worst hclk paths, hevt's own for setup at fast
   * - bc_data, bc_ctl
     - receiver setup up to 4.572 ns (20% of bc_clk's 22.856 ns) and hold 0
       against the rising bc_clk edge at its pin
     - 3.68, 1.36
     - 5.34, 0.25
     - own paths
   * - spi_mosi (in), spi_miso (out)
     - spi_mosi driven 0 to 10 ns after the falling spi_sclk edge, spi_miso
       valid from 10 ns before the rising edge until it (20% of 50 ns)
     - at least 8.23, at least 0.37
     - at least 9.04, at least 0.12
     - worst spi_sclk paths, inside ``isb_core``

The spi row is timed with spi_mosi's delays against the falling sclk edge
(``-clock_fall``), as the constraints of both levels set them, so spi_mosi has
half a period for setup.

The host transmit window holds at both corners (``make flat-timing`` on
isb_core-signoff-10 and isb_chip-signoff-10), at slow with 0.076 ns and more on
each side::

    PASS htx window rise              data -0.819 to +0.849 ns from htx_clk, setup slack 0.076 (htx_mark[3]), hold slack 0.106 (htx_data[15])
    PASS htx window fall              data -0.892 to +0.907 ns from htx_clk, setup slack 0.084 (htx_mark[3]), hold slack 0.099 (htx_data[9])

Most of the window goes to the 30 mA pads themselves. Into 8 pF at slow a pad
rises in 3.88 ns and falls in 3.73 ns, and htx_clk crosses its pad in one
direction at each edge, so with OCV the pads make data early by up to 0.53 ns
and late by up to 0.39 ns against the rising edge, and the reverse against
the falling one. ``isb_core`` therefore launches htx_clk's own edges apart
from its data's (plan, section DDR windows). Note that the data offsets in
these lines are taken before the shared part of the hclk tree is credited
back, so they look wider than the window. The slacks are the figures to hold
against +/-0.8 ns. Sign-off's own check of isb_chip-signoff-10, which sees
``isb_core`` through its timing model and so credits none of the partition's
shared clock path, reads the same window at +0.007 ns setup and +0.019 ns
hold at slow.

core_clk meets its period at both corners. At slow its worst path ends at
u_core/u_scheduler.jitter_set[0] inside ``isb_core`` with 0.08 ns to spare.
This is the endpoint of the worst register-to-register setup slack in
isb_core-signoff-10 (+0.082 ns). The chip's worst setup slack at slow
(0.076 ns) is htx_mark[3]'s on the rising htx_clk edge. The fast corner passes
throughout.

The budgets of hevt and lrx count from their clocks at the pins, and those of
the back channel from bc_clk at its own pin, because bc_clk reaches no
register. The SPI and scan budgets count from the mean arrival of spi_sclk or
core_clk at its registers (``at_mean_arrival`` in the constraints), so at the
pins they sit later than the clock edge by that clock's insertion delay.

The flat logs do not give the following, which were not measured here: the
own slack of hevt, of the SPI pins, of rst_n and of spi_cs_n (only the bounds
above), that of scan_in in functional mode (0 to 2.286 ns on core_clk, with
scan_en at 0), the insertion delays of spi_sclk and core_clk, the output edges'
transition times at 8 pF, and any figure at the typical corner.

Scan shift
~~~~~~~~~~

While the chains shift, every register runs on core_clk at 40 ns (25 MHz),
and bc_clk runs at 80 ns. The tester holds the levels below, which
flow/isb_chip/shift.sdc sets by case analysis.

.. list-table::
   :header-rows: 1

   * - pins
     - level
   * - test_mode, scan_en, rst_n
     - 1
   * - lrx_data, lrx_ctl, hevt, spi_mosi
     - 0

spi_cs_n gets no level from the constraints. Its release is bounded as in
functional mode (11.428 ns, no hold check), and *ISB chip interface*, section
"Pins", has the tester hold it low. lrx_clk, hclk and spi_sclk are declared as
40 ns clocks, but with test_mode at 1 the clock muxes pass core_clk to their
trees, so no register runs on them. In functional mode test_mode and scan_en
must be 0, and scan_out is driven low.

.. list-table::
   :header-rows: 1
   :widths: 24 30 16 16 14

   * - pins
     - budget at the pins
     - slow: setup, hold
     - fast: setup, hold
     - figure from
   * - scan_in
     - driven 0 to 8 ns after the rising core_clk edge
     - at least 4.59, at least 0.16
     - at least 8.63, at least 0.07
     - worst core_clk paths
   * - scan_out, spi_miso, htx_clk, htx_data, htx_mark
     - valid from 8 ns before the rising core_clk edge until that edge
     - 4.59 (scan_out[3]), at least 0.16
     - 8.63 (htx_clk), at least 0.07
     - worst core_clk paths, scan_out[3]'s own for setup at slow and
       htx_clk's at fast
   * - bc_data, bc_ctl
     - valid from 16 ns before the rising bc_clk edge at its pin until that
       edge
     - 20.82, 1.36
     - 22.48, 0.25
     - own paths

Both corners pass in shift (``flat timing shift slow: PASS``, ``flat timing
shift fast: PASS``). Sign-off's own check of the chip, which sees
``isb_core`` through its timing model, passes the outputs in shift at slow,
the htx outputs by 0.536 ns (htx_clk) and more, scan_out[3] by 0.670 ns and
spi_miso by 0.871 ns (isb_chip-signoff-10). There the budget counts from
core_clk at its pin (8 ns of output delay in its effective constraints), while
flat timing counts it from the mean arrival of core_clk at its registers
(``at_mean_arrival``), hence the larger flat figures.
