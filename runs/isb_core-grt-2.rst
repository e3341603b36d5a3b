isb_core-grt-2: vertical passage through the array, scan chains, and a global route without overflow
====================================================================================================

Run isb_core-grt-1 stopped at a total overflow of about 29,000. The overflow
lay over the middle rows (banks 2 to 5, a block 1,255 um tall): vertical wires
between the two channels went straight through the banks, which block Metal1
to Metal4, and west-to-east wires filled Metal5 above them. Most of those nets
belonged to logic that the placer had spread over the channels and the central
gap (``u_ring_mgr`` context clocks, ``cfg_size``, ``all_size``, the R port's
``r_data``).

Changes, all from synthesis on (``flow/isb_core``):

* ``macros.tcl``: the gap between the bank columns is 120 um (60 before), and
  soft placement blockages cover the gap and the middle of each channel,
  leaving each bank a 60 um band along its pin edge.
* ``pins.tcl``: the north and south pin runs take the gap from the placed banks.
* ``flow.sdc``: the flow reads the functional constraints with ``scan_en``
  free (sign-off holds it per mode), so that ``scan_en`` gets a buffer tree and
  the scan paths get hold repair.
* ``scan_chains.tcl``: four chains stitched by location after the first global
  placement, with lockup latches between clock trees and edges.
* ``cts.tcl``: each bank's SRAM clock gate on its data gate's clock net, and
  ``sg13g2_buf_8`` drivers on the ``bc_clk`` and ``htx_clk`` ports.
* ``fastroute.tcl``: layer adjustments of 0.5, 0.3, 0.2 and 0.2 on Metal2 to
  Metal5 in place of a flat 0.3.

Scan stitching (``3_1_place_gp_skip_io.log``)::

    scan: group core_clk rise                             5842 registers
    scan: group u_clk_rst.u_lrx_clk_mux.u_mux rise         379 registers
    scan: group u_clk_rst.u_hclk_mux.u_mux rise            373 registers
    scan: group u_clk_rst.u_spi_clk_mux.u_mux rise          86 registers
    scan: group u_clk_rst.u_spi_clk_mux.u_mux fall          32 registers
    scan: group u_clk_rst.u_hclk_mux.u_mux fall             21 registers
    scan: group u_clk_rst.u_lrx_clk_mux.u_mux fall          18 registers
    scan: 6751 registers in 4 chains, 6 lockup latches

``check_floorplan`` on the placed database: ``PASS scan chains: lengths 1687
1688 1688 1688``, ``PASS macros: channels 206.58 and 206.58 um, columns 617.76
um``, ``PASS utilization: 53.0% synthesized, 55.1% placed``.

Global route (``5_1_grt.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          590735        143381           24.27%             0 /  0 /  0
    Metal3          985641        218263           22.14%             0 /  0 /  0
    Metal4         1011346        123204           12.18%             0 /  0 /  0
    Metal5         1155744        112243            9.71%             0 /  0 /  0
    Total          3743466        597091           15.95%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5250348 um

Setup repair at global route, two corners loaded, forwarded outputs set aside
as in ``grt.tcl``::

           0* | ... |   -0.689 |  -3.2 | -10.9 |  98 | u_buffer.s_port_wdata\[12\]$_DFFE_PP_/D
        final | ... |    0.150 |   0.0 |   0.0 |   0 | u_buffer.s_port_wdata\[12\]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - run
     - total overflow
     - setup WNS at global route, after repair
     - hold endpoints at global route
   * - isb_core-grt-1
     - 28,966 (stopped)
     - not reached
     - not reached
   * - isb_core-grt-2
     - 0
     - +0.150 ns
     - 1,396, WNS -1.266 ns

What failed: hold repair at global route found 1,396 endpoints, most of them
scan inputs (``SCD``) at up to -1.27 ns, and OpenROAD stopped with signal 11
during that repair, so no ``5_global_route.odb`` was written. The tree step
had already left hold at -2.32 ns at the fast corner: neighbouring registers
on a chain sit on leaves of different clock gates (ring contexts, banks),
whose skew the tree builder balances coarsely. Next: chains ordered by clock
gate as well as location, hold repaired after the tree with the scan paths
included, and the tree's gated branches balanced, before detailed routing.
Detailed routing, antennas, fill and GDS were not run.

The layout picture ``isb_core-grt-2.png`` shows the placed database of this
run.
