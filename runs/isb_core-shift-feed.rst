isb_core-shift-feed: the test-clock muxes fed from core_clk's port chain
========================================================================

The eleventh pass misses its shift output budgets at slow on 22 of 31 outputs
(isb_core-signoff-11: spi_miso -1.2754 ns, htx_clk -0.510 ns, the htx data up
to -0.432 ns; the chip through isb_core's timing view -1.2618 ns at spi_miso),
rows in signoff/pending. This record gives the cause, the mend
(flow/isb_core/shift_feed.tcl, stage isb_core-eco8 of flow/flow.mk) and what
was run of it. The stage is the last ECO round: ``make isb_core-final``
reads its database.

Cause
-----

In shift every register runs on core_clk, behind the three test-clock muxes
for the trees of lrx_clk, hclk and spi_sclk, and the output budgets of
flow/isb_core/shift.sdc count the whole clock latency from the core_clk port.
The tree builder balanced the muxes' A1 inputs against core_clk's registers.
On the tree stage's database of the eleventh pass (4_cts.odb, rebuilt from
the committed files; OpenROAD session with shift.sdc and placement estimates
at slow), spi_miso's path, from the tool's report::

     0.044   20.044 v core_clk (in)
     0.146   20.190 v wire26598/X (sg13g2_buf_8)
     0.159   20.349 v wire26597/X (sg13g2_buf_16)
     0.157   20.505 v wire26575/X (sg13g2_buf_16)
     ...
     0.569   21.351 v wire26761/X (sg13g2_buf_16)
     0.122   21.473 v wire26760/X (sg13g2_buf_16)
     0.122   21.595 v clkbuf_0_core_clk/X (sg13g2_buf_16)
     ...
     0.153   24.309 v wire26819/X (sg13g2_buf_8)
     0.341   24.650 v u_clk_rst.u_spi_clk_mux.u_mux/X (sg13g2_mux2_2)
     ...
     0.000   26.617 ^ u_spi_slave.shift_out[31]$_DFF_NN0_/CLK (sg13g2_sdfrbpq_1)
                                    28.137   data arrival time
                                    -1.647   slack (VIOLATED)

core_clk comes down the central gap from the port (1491.7, 2946.4 um) to the
north channel (wire26575 at 1406.4, 2128.1 um), crosses the middle rows'
gap to the tree's root in the south channel (clkbuf_0_core_clk at 1317.6,
854.3 um) and goes through the tree and three delay buffers to the SPI mux
at (2363.0, 2165.9 um): A1 at 4.31 ns, then 2.3 ns of the SPI tree. The hclk
mux (2528.6, 1013.0 um) had A1 at 4.56 ns, through eleven delay buffers, and
the lrx mux (96.0, 1546.0 um) at 4.30 ns. At the tree stage chain 3 ends on
an lrx register (``u_lrx_capture.u_ddr_in.q_fall[9]``), and scan_out[3] read
-1.582 ns.

Mend
----

A1 is used in shift only (test_mode is 0 in func). The scan chains change
trees through lockup latches on the launching register's clock
(scan_chains.tcl), which hold each bit for half of the 40 ns shift period, and
shift.sdc bounds the functional paths between trees without a hold check. So
the three A1 inputs can take core_clk from its port chain instead of from the
tree. flow/isb_core/shift_feed.tcl puts an sg13g2_buf_8 beside the port
chain's buffer in the north channel (wire26575) and from it chains of
sg13g2_buf_16 repeaters at most 330 um apart: east along the channel to the
east column's edge, where a buffer drives the SPI mux and the chain on south
to the hclk mux, and west along the channel and south along the west
column's edge to the lrx mux, 12 buffers in all. The branches that fed A1 lose
that pin; two buffers (wire26826, wire26827) fed the hclk mux alone and are
removed. In func the only change is the load of one buffer input on
wire26575's net and the A1 pins off three tree nets.

The edits are those of an ECO round (``make isb_core-eco8``, eco_edit.tcl on
isb_core-eco7's database and extraction). The round times func only, so the
stage then times its result in shift at slow with scripts/shift_whatif.tcl
and fails while an output misses its budget. That check was seen to fail on
the unedited database (``23 of 31 outputs miss setup`` below: grep exit 1)
and to pass on the edited one (exit 0).

What-if on the routed database before the ECO rounds
------------------------------------------------------

scripts/shift_whatif.tcl on the layout and sign-off extraction of
isb_core-eco-parasitics (the routed database of the eleventh pass before any
ECO round, rebuilt from the committed files), without and with the edits,
whose 15 new or changed nets keep placement estimates. The tool's lines::

    shift, slow, without:  shift_whatif: 23 of 31 outputs miss setup
                           shift_whatif: spi_miso       setup -1.513
                           shift_whatif: htx_clk        setup -0.452
                           shift_whatif: scan_out[3]    setup -0.237
                           shift_whatif: 23 setup and 3 hold endpoints violated at slow
    shift, slow, with:     shift_whatif: 0 of 31 outputs miss setup
                           shift_whatif: spi_miso       setup +1.650
                           shift_whatif: htx_clk        setup +2.345
                           shift_whatif: scan_out[3]    setup +2.389
                           shift_whatif: 0 setup and 3 hold endpoints violated at slow
    shift, fast, without:  shift_whatif: worst setup at fast +2.985 to spi_miso
                           shift_whatif: 0 setup and 25 hold endpoints violated at fast
    shift, fast, with:     shift_whatif: worst setup at fast +4.415 to spi_miso
                           shift_whatif: 0 setup and 25 hold endpoints violated at fast
    func, slow, without:   shift_whatif: worst setup at slow -1.361 to u_scheduler.jitter_set[0]$_DFF_PN0_/D
                           shift_whatif: worst hold at slow -0.549 to u_buffer.g_channel[1].g_bank[2].u_bank.request_wdata[5]$_DFF_P_/SCD
    func, slow, with:      shift_whatif: worst setup at slow -1.361 to u_scheduler.jitter_set[0]$_DFF_PN0_/D
                           shift_whatif: worst hold at slow -0.552 to u_buffer.g_channel[1].g_bank[2].u_bank.request_wdata[5]$_DFF_P_/SCD
    func, fast, without:   shift_whatif: worst hold at fast -0.493 to u_buffer.g_channel[1].g_bank[2].u_bank.request_wdata[5]$_DFF_P_/SCD
    func, fast, with:      shift_whatif: worst hold at fast -0.494 to u_buffer.g_channel[1].g_bank[2].u_bank.request_wdata[5]$_DFF_P_/SCD

The hold misses are those of the database before the ECO rounds, which
repair them; the edits leave their count unchanged in shift and move the
worst by 1 to 3 ps. The routed database before the ECO rounds also misses
spi_miso by -1.513 ns where isb_core-signoff-11 reads -1.2754 ns: the last
round (eco_last.tcl) sizes spi_miso's path.

Trial round on the same database
--------------------------------

The same edits as an ECO round, in a scratch work folder, on the routed
database before the ECO rounds (5_3_fillcell.odb) with isb_core-eco-parasitics'
extraction, 4 threads. That database misses hold (311 endpoints), so the
trial ran eco_edit.tcl's hooks with its stop on a hold miss replaced by a
report (a trial-only wrapper, not in the repository); the last round's script
also buffered the 23 SRAM inputs within 10% of their limit and sized
spi_miso's path, as it does on that database. From the round's log::

    shift_feed: tapped after wire26575 (sg13g2_buf_16) at 1406.4 2128.1
    shift_feed: u_clk_rst.u_hclk_mux.u_mux A1 moved to shift_feed_net_6; removed 2 buffers that fed it alone: wire26826 wire26827
    shift_feed: 12 buffers, 15 nets new or changed
    eco: 23 SRAM inputs buffered at the pin
    eco: 0 of 12 new cells moved off the banks
    eco: legalization moved 35 cells
    eco: 48 cells new or changed
    eco: 68 nets to route again
    [INFO DRT-0199]   Number of violations = 790.
    [INFO DRT-0199]   Number of violations = 349.
    [INFO DRT-0199]   Number of violations = 342.
    [INFO DRT-0199]   Number of violations = 0.
    eco: antennas after detailed routing, round 1: 4 nets

Two first tries of the round stopped with EST-0104 at its first inserted
buffer: the hook runs before the round sets up its list of edited nets, so the
edits' own re-estimate did not run. shift_feed.tcl now estimates every net
and reads the extraction again whenever the round's extraction is loaded, as
the chain starts do, and removes the wires of the net above removed buffers
so that it is routed again.

The legalizer placed the 12 new cells without moving any off a bank, and
detailed routing ended without violation after four iterations (92 min with
the first ECO round of the main build running beside it). The antenna round
was still routing when the work was handed in, so the trial wrote no
database, extraction or picture, and its routed shift timing was not
measured. The stage's own check (shift output budgets on its extraction)
and sign-off are still to run on isb_core-eco7's database.
