ISB chip integration
====================

The ISB chip is the host end of a fiber USB 3 camera extender, built in IHP
SG13G2 in a QFN-88 package. It takes camera frames from a 16-bit DDR link,
keeps them in one ring per isochronous endpoint in a 128 KB on-chip buffer,
and sends them in bursts to the SuperSpeed device controller beside it when
the host asks, with its bus-interval timer locked to the host's ITPs.

The chip has two levels. ``isb_core`` is the hardened partition with all
logic and the eight SRAMs. ``isb_chip`` is the top with the 88 pads, the core
ring, the seal ring and fill. Pins, pin timing, registers and the reset
behavior seen from outside are specified in *ISB chip interface*, and the pad
order in *ISB chip plan*, section Pads. Here we give what the board and the
chip integration need on top of that.

The tenth layout pass, which builds ``isb_core`` with NUM_EP 8, is signed off
at both levels. isb_core-signoff-10 ends SIGNOFF PASS with 29 checks passed
and isb_chip-signoff-10 with 30. The release runs of the tenth pass are
recorded in runs/release-2.0.rst. Release 1.0 was the ninth pass, built with
NUM_EP 6 (runs/release-1.0.rst). Every layout figure below is the tenth
pass's and names the run it comes from, and the run records are kept under
runs/ by the same names. What the tenth pass leaves open is listed under Open
items at the end.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - direction, pad
     - frequency
     - source
     - notes
   * - core_clk
     - in, north
     - 87.5 MHz (11.428 ns), 25 MHz (40 ns) in shift
     - board
     - clocks all core logic, and every register in test mode
   * - lrx_clk
     - in, west
     - 50 MHz (20 ns)
     - fiber deserializer, forwarded with lrx_data
     - both edges capture link data
   * - hclk
     - in, east
     - 50 MHz (20 ns)
     - device controller
     - samples hevt on its rising edge and launches the htx outputs on both
       edges
   * - spi_sclk
     - in, north
     - up to 20 MHz (timed at 50 ns)
     - SPI master on the board
     - mode 0, idle low, runs only during a transfer
   * - htx_clk
     - out, east
     - 50 MHz, follows hclk
     - hclk, forwarded through its own DDR output cell beside its data
     - low while rst_n is low or the host domain is in reset
   * - bc_clk
     - out, north
     - 43.75 MHz (22.856 ns), core_clk / 2
     - divider register in ``clk_rst``, toggled by every core_clk cycle
     - low while rst_n is low, runs at core_clk / 2 in shift as well

lrx_clk, hclk and spi_sclk are asynchronous to core_clk and to each other, so
the board may take them from unrelated sources. The chip has no PLL. Timing
allows 0.35 ns of setup and 0.05 ns of hold uncertainty on every input clock,
and no separate jitter or duty-cycle limit has been specified. Note that
lrx_clk captures on both edges with a half period of 10 ns, so its duty cycle
eats directly into the link window of *ISB chip plan*, section DDR windows.

Both forwarded clocks leave through sg13g2_IOPadOut30mA pads into the board's
8 pF, like the htx data. bc_data and bc_ctl change on the falling edge of
bc_clk and are captured on its rising edge. htx_data and htx_mark are launched
within +/-0.8 ns of each htx_clk edge, and the receiver centers its own
capture. The window is met at the chip pins at every corner, at slow with
+0.007 ns setup and +0.019 ns hold through isb_core's timing model
(isb_chip-signoff-10) and +0.076 / +0.099 ns in flat timing (``make
flat-timing`` on isb_core-signoff-10 and isb_chip-signoff-10). Setup between
registers is met at every corner, the worst at slow being +0.082 ns from
``u_scheduler.compare_ep[0]`` to ``u_scheduler.jitter_set[0]``
(isb_core-signoff-10).

Power-up and reset
------------------

The chip has no power-on reset of its own. rst_n is asynchronous, active low,
and resets everything. We bring the chip up in this order:

#. Supplies come up with rst_n held low. No order between the core and IO
   supplies has been specified or analyzed.
#. core_clk, lrx_clk and hclk start while rst_n is still low. Each domain
   leaves reset two edges of its own clock after its request is released, and
   the lrx_clk and hclk sides only after their core side, so a domain whose
   clock is stopped stays in reset.
#. rst_n rises. From 100 ns later every port takes transfers.
#. spi_sclk stays low while rst_n is low and for the first 100 ns after it
   rises, because the SPI logic takes rst_n without a synchronizer.
#. The contexts are set up through CTX_BASE, CTX_SCHED and CTX_WINDOW before
   the link sends frames to them, since a frame for a context of size 0 is
   dropped as a frame error.

test_mode and scan_en must be tied low for functional use. No minimum low
time for rst_n is specified or timed.

Each reset below can be applied alone. The link and host resets are bits of
CONTROL, written over SPI, and each holds its domain in reset while it is 1.
STATUS shows them. SPI registers stay reachable during both.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - at the pins while asserted
     - after release
   * - rst_n low
     - the whole chip
     - htx_clk, htx_data, htx_mark and bc_clk are low, nothing is accepted
     - every port takes transfers from 100 ns after rst_n rises
   * - link reset, CONTROL[0] = 1
     - link capture, both sides of the link FIFO, the frame receiver with its
       expected sequence numbers
     - lrx words are ignored, the open frame is dropped and counted in
       CUT_FRAMES if its ring had admitted it, STATUS[1] is 1
     - the link takes words from 200 ns after the last rising sclk edge of the
       write that clears the bit, and its first frame begins with a start
       word
   * - host reset, CONTROL[1] = 1
     - event receiver and its FIFO, both sides of the transmit FIFO, the DDR
       outputs, the host read unit
     - htx_clk, htx_data and htx_mark are low and hevt is ignored. Waiting
       requests are discarded without a response or a count. Released frames
       return to READY, a frame being sent is skipped and counted in
       CUT_FRAMES, and up to 16 words of whole frames already in the transmit
       FIFO are lost without a count. STATUS[2] is 1
     - hevt is taken from 200 ns after the last rising sclk edge of the write
       that clears the bit. Rings, contexts, counters and the timer are kept
   * - spi_cs_n high
     - the SPI bit counter and shift register
     - spi_miso is 0, a write cut before bit 40 or a command cut before bit 8
       is ignored
     - the next transfer starts at the falling edge of spi_cs_n. The SPI
       holding register is kept, and only rst_n clears it

In test mode the link and host resets of CONTROL are ignored and every domain
reset follows rst_n directly, while spi_cs_n keeps clearing the SPI bit
counter. The chip testbench covers them in its runs resets and host_resets (*ISB chip
plan*, section Verification).

Supplies and IR drop
--------------------

There are four pairs of core supply pads and four pairs of IO supply pads.
The voltages are those of the kit's corners at which the chip is timed. The
core ring on TopMetal1 and TopMetal2 is fed from the core pads on the west,
north and south sides, and it feeds isb_core's TopMetal1 supply pins through
TopMetal2 straps. The east side has no core supply pad, so the east column of
isb_core is fed around the ring.

.. list-table::
   :header-rows: 1

   * - net
     - pad cell
     - pads (side and instance)
     - voltage (slow, typical, fast)
     - static IR drop
   * - VDD
     - sg13g2_IOPadVdd
     - west vdd_0, north vdd_0 and vdd_1, south vdd_0
     - 1.08, 1.20, 1.32 V
     - isb_core 0.12558%, 1.51 mV (isb_core-signoff-10), chip 0.47875%,
       5.74 mV (isb_chip-signoff-10)
   * - VSS
     - sg13g2_IOPadVss
     - west vss_0, north vss_0 and vss_1, south vss_0
     - 0 V
     - isb_core 0.894%, 10.7 mV (isb_core-signoff-10), chip 0.3675%, 4.41 mV
       (isb_chip-signoff-10)
   * - IOVDD
     - sg13g2_IOPadIOVdd
     - west iovdd_0, east iovdd_0 and iovdd_1, north iovdd_0
     - 3.0, 3.3, 3.6 V
     - not analyzed
   * - IOVSS
     - sg13g2_IOPadIOVss
     - east iovss_0 and iovss_1, north iovss_0, south iovss_0
     - 0 V
     - not analyzed

The static IR limit of 3% per rail is split between the levels, 2% from
isb_core's pins to its cells and 1% from the pads to those pins, because the
two drops add. isb_core's figures above are against its 2% and the chip's
against its 1%. The chip's check counts ``isb_core`` as one instance drawing
the 41.84 mW of isb_core-signoff-10, feeds each rail from ideal supplies at its
four pad pins on Metal5, and leaves out the pads' own current. Its worst drop
on both rails lies on ``isb_core`` (isb_chip-signoff-10). ``make ir-levels``
adds the two levels and passes with 0.604% on VDD and 1.262% on VSS against
3% (isb_core-signoff-10 with isb_chip-signoff-10).

isb_core draws 41.84 mW with the workload run's activity, 21.74 mW of it in
the clock network (isb_core-signoff-10, typical corner). isb_chip-signoff-10
counts isb_core with that figure and reports 90.0 mW for the chip, of which
48.17 mW is in the pads. No supply current per pad has been computed.

Test mode and scan
------------------

The chip has two modes, functional (test_mode and scan_en at 0) and shift
(both at 1). In functional mode scan_in is unused and scan_out is held low,
because each chain end leaves isb_core through an AND with test_mode.

With test_mode at 1 a clock mux per domain replaces lrx_clk, hclk and
spi_sclk with core_clk, so every register runs on core_clk and the levels of
those three clock pins are not used. All domain resets come straight from
rst_n, with the synchronizers bypassed and CONTROL ignored. To enter shift:

#. Stop core_clk. We change test_mode and scan_en only while core_clk is
   stopped, because neither is timed in either mode.
#. Hold rst_n high and spi_cs_n low, and lrx_data, lrx_ctl, hevt and spi_mosi
   low. spi_cs_n must stay low because it still clears the SPI shift register,
   which lies on a chain.
#. Set test_mode and scan_en to 1.
#. Run core_clk at up to 25 MHz. scan_in[k] is driven 0 to 8 ns after the
   rising core_clk edge, and scan_out[k] is sampled with up to 8 ns of setup
   and no hold.

There are four chains, scan_in[k] to scan_out[k], of 1,791, 1,792, 1,791 and
1,792 registers, and each scan_out lags its scan_in by as many cycles as its
chain has registers (``make scan-sim`` on isb_core-signoff-10). Together they
hold all 7,166 scan flops. The chains are grouped by clock tree and edge, and
a lockup latch joins two groups where a chain changes tree or edge. Chains 0
to 2 run on core_clk's rising edge alone and have none, while chain 3 runs
through seven groups on all four trees and has 6. While shifting, htx_clk,
htx_data, htx_mark and spi_miso keep toggling on core_clk, and bc_clk runs at
12.5 MHz with bc_data and bc_ctl behind it, so the tester must not expect them
to be quiet.

The four chains shift at the slow and fast corners with delays from sign-off's
parasitics, against 131,294 timing-check limits without a violation
(``make scan-sim`` on isb_core-signoff-10). In isb_core shift setup between
registers is +0.709 ns at slow and hold +0.070 ns at fast, and the outputs
meet a budget that counts the chip's clock and output pads at slow by
0.524 ns or more, htx_clk being the closest and spi_miso at 0.860 ns
(isb_core-signoff-10). At the chip pins the outputs meet the tester's 8 ns
through isb_core's timing model at slow by 0.536 ns or more, again htx_clk
the closest and spi_miso at 0.871 ns (isb_chip-signoff-10), and flat timing
in shift passes at both corners (``make flat-timing`` on isb_core-signoff-10
and isb_chip-signoff-10; see *ISB chip pads and board timing*, section "Scan
shift").

Only shift is a timed mode. A capture cycle (scan_en at 0 with test_mode at
1) is not constrained, the clock gates pass the clock in shift only through
their scan enable, so capture cycles see the gated clocks, and no test
patterns have been generated. After test, test_mode and scan_en return to 0
and rst_n is pulsed, since every register then holds scan data.

Process-monitor keep-out
------------------------

A 300 x 300 um square at the southeast corner of isb_core's core rows is kept
for the process monitor that wafer test probes. From the frozen outline
(core rows 10.08 um across and 11.34 um up from isb_core's edge) it spans
x 2,634.24 to 2,934.24 um and y 11.34 to 311.34 um in isb_core's coordinates.
isb_core sits at (368.64, 366.66) in the chip (isb_chip-drc-3, on the same
outline), so in the chip the square spans x 3,002.88 to 3,302.88 um and
y 378.00 to 678.00 um.

isb_core keeps the square empty with a placement blockage, an obstruction on
every routing layer from Metal1 to TopMetal2, no rows and no grid. The
floorplan check in CI fails on any instance, row or wire inside it. The
abstract of isb_core blocks TopMetal2 only over the square, so the chip's
TopMetal2 straps run around it and cross the rest of the block. No pin of
isb_core lies on the keep-out's stretch of the south edge, and the host pins on
the east edge all lie north of it.

Nothing in this design connects to the monitor, and neither the monitor nor its
probe pads are drawn here, so the probe reaches it from above through the
square. The monitor's own layout and pad positions are not described in any
document of this project.

The chip's fill (flow/isb_chip/chip_gds.py) leaves the square out on every
layer. It takes the square from isb_core's TopMetal2 obstruction in the
abstract, and each layer's fill keeps the same space from the square's edge as
from a cell outline, since the monitor's own layout can reach that edge.
``make keepout-gds`` fails on any shape inside the square in the chip's GDS, on
any layer and from any cell, and ``make keepout-fill`` runs the fill on a
synthetic chip with isb_core's outline, place and abstract. On that synthetic
chip the fill leaves the square empty, where the chip_gds.py of release 1.0
(unchanged up to cf24942) put 17,748 squares into it on Metal1 to TopMetal2.
Release 1.0's GDS is expected to hold metal fill in the square (that GDS
itself was not read).

isb_core's rows end at the square's west edge, and a cell's NWell and pSD
reach 0.24 um past its outline. isb_core-final therefore replaces the fill and
decap cells that end within one site of the edge by one-site fillers that stop
a site short (flow/isb_core/keepout_fillers.tcl). Without that step the
tenth pass's routed block put NWell and pSD of 80 row-end fillers into the
square, and ``make keepout-gds`` failed on the chip's GDS with 478 shapes. With
it, the check passes on both GDS files (isb_chip-trial-10), and on the chip's
GDS of isb_chip-signoff-10. In that trial the chip's global Metal2 density
stood 0.81 points above its 35% minimum.

Hand-off views
--------------

``make views`` builds both levels from the sources (the targets
``isb_core-views`` and ``isb_chip-gds``) and copies the views into build/views.
isb_core's views come from its final database after the timing ECO, and the
chip's from its final routed database around them.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner
     - mode
     - made by
   * - isb_core.gds
     - layout of isb_core with the SRAMs
     - all
     - all
     - the flow's GDS stage (6_final.gds)
   * - isb_core.lef
     - abstract with every pin, the occupied layers blocked, TopMetal2
       blocked only over the keep-out, and the ports' antenna areas
     - all
     - all
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
       (flow/isb_core/abstract.tcl)
   * - isb_core.v
     - final netlist with scan flops and lockup latches
     - all
     - all
     - the flow's final stage (6_final.v)
   * - isb_core_slow.spef, isb_core_typ.spef, isb_core_fast.spef
     - parasitics of every net
     - one each, with sign-off's capacitance unit for the corner (typical
       nominal)
     - all
     - the last ECO round's extraction with the platform's
       rcx_patterns.rules (flow/isb_core/eco_last.tcl)
   * - isb_core_slow.lib
     - timing model
     - slow_1p08V_125C for cells and SRAMs
     - func arcs, and shift arcs under ``when : "test_mode"``
     - ``write_timing_model`` from the corner's SPEF (flow/isb_core/views.tcl)
   * - isb_core_typ.lib
     - timing model
     - typ_1p20V_25C for cells and SRAMs
     - as above
     - as above
   * - isb_core_fast.lib
     - timing model
     - fast_1p32V_m40C for cells, fast_1p32V_m55C for the SRAMs
     - as above
     - as above
   * - isb_core.sdc
     - constraints of isb_core (flow/isb_core/func.sdc)
     - all
     - func
     - written by hand
   * - isb_core_shift.sdc
     - constraints of isb_core (flow/isb_core/shift.sdc)
     - all
     - shift
     - written by hand
   * - isb_chip.gds
     - pads, bond pads, core ring, antenna diodes, isb_core's layout, the
       kit's seal ring and fill as cell arrays
     - all
     - all
     - flow/isb_chip/chip_gds.py in KLayout, seal ring by the kit's
       sealring.py
   * - isb_chip.v
     - chip netlist with pads, ties and diodes, isb_core as the instance
       u_core
     - all
     - all
     - flow/isb_chip/final.tcl
   * - isb_chip_slow.spef, isb_chip_typ.spef, isb_chip_fast.spef
     - parasitics of the chip's own nets, without isb_core's
     - one each, as for isb_core
     - all
     - OpenRCX with rcx_patterns.rules in flow/isb_chip/final.tcl
   * - isb_chip.sdc
     - chip constraints (flow/isb_chip/func.sdc)
     - all
     - func
     - written by hand
   * - isb_chip_shift.sdc
     - chip constraints (flow/isb_chip/shift.sdc)
     - all
     - shift
     - written by hand

A few points about these views need care:

* Sign-off does not use these SPEF files. It extracts once with the same
  rules and scales the capacitance for each corner (``*C_UNIT 1.12 PF`` at
  slow, ``0.88 PF`` at fast, isb_core-eco-2). The views' SPEF files are the
  ECO's last extraction with the same capacitance unit for each corner, and
  each Liberty view is written from its corner's file.
* The Liberty views carry timing only. Their generated clocks are removed, so
  htx_clk is timed from hclk on both edges and bc_clk from the rising edge of
  core_clk. scan_out has no function in them, and the chip's func.sdc holds
  ``u_core/scan_out[*]`` at 0 (isb_chip-model-1). Through the model the htx
  window reads about 70 ps worse in setup and 80 ps worse in hold than flat
  timing, since a model credits none of isb_core's shared clock path
  (isb_chip-signoff-10 against ``make flat-timing`` on isb_core-signoff-10 and
  isb_chip-signoff-10).
* isb_core.sdc is func.sdc followed by htx_window.sdc, which restates the htx
  window edge by edge as the chip's pads leave it; the flow itself reads
  func.sdc alone, whose symmetric +/-0.25 ns is tighter.
* Flat timing of the chip needs the chip's and isb_core's SPEF stitched into
  one network per driver, which scripts/stitch_spef.py does for
  ``make flat-timing``.
* Both chip SDCs source the sign-off tool's own helper file
  (/opt/signoff/sdc.tcl) for ``at_mean_arrival``, which is not part of the
  views. isb_core's SDCs need nothing outside them.
* ``make views`` gathered the eighteen files above on the layouts of
  isb_core-signoff-10 and isb_chip-signoff-10 (the tenth pass, last ECO round
  of commit 3bd06eb, runs/isb_core-signoff-10.rst).

Open items
----------

The tenth pass leaves these open:

* The placer does not hold the plan's order of units by data flow. Three
  sets of placement regions timed at -10.71, -11.47 and -5.73 ns at
  placement against +0.71 ns without them, so the flow places without
  regions (isb_core-place-units). This is the one row of signoff/pending.
* The chip's DRC passes with the kit's extra rules and its density deck,
  taking isb_core as a black box on its own passing DRC (isb_chip-signoff-10).
  isb_core's DRC ran the main rules only, so the extra rules have not been
  run over isb_core's content.

Not measured on the current design: the IR drop of the IO rails, the pads'
own share of the core rails' drop, supply current per pad and timing of a
capture cycle.
