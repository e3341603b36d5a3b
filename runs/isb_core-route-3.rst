isb_core-route-3: clock tree, global and detailed route, timing ECO and GDS
==========================================================================

Run isb_core-grt-2 routed globally without overflow but left 1,396 hold misses,
mostly on scan inputs, and crashed in hold repair. This run takes isb_core from
synthesis (the scheduler's late-ITP fix, commit 038c2c6) to a routed database,
a timing ECO and a GDS. Flow at commits 52df52d to 33c9d9f; the stages ran as
the make recipes give them, one at a time.

What changed and why
--------------------

* Scan chains follow the clock gates (``scan_chains.tcl``). Neighbouring
  registers on a chain sat on leaves of different clock gates, which the tree
  builder balances coarsely, so the scan paths needed 2.3 ns of hold at the
  fast corner. Ordered by gate within each tree, a chain crosses between
  branches 23 times in ``core_clk``, and the tree's hold repair needed 1,229
  buffers, after which every internal group met hold at both corners.
* The forwarded interfaces sit at their ports (``io_cells.tcl``). The placer
  had spread the htx DDR cells and the ``bc_tx`` registers up to 1.5 mm from
  their ports. They now stand in a row at each port, their Q drives only the
  XOR or port buffer (a buffer takes the far loads), and each back-channel data
  bit has four delay cells ahead of its port buffer.
* ``htx_clk`` is generated with ``-edges {1 2 3}``. With ``-divide_by 1`` the
  timer built htx_clk's falling edge from hclk's rising one through the XOR,
  which put the falling half off by the tree's rise-fall difference.
* Fill cells (no decap) go in before detailed routing. The flow's antenna
  repair after routing then found no room for diodes (DPL-0036), so
  ``drt_antennas.tcl`` takes the fill out for each round.
* ``eco.tcl`` repairs slew, capacitance, setup and hold on the routed database
  with sign-off's parasitics, and gates ``scan_out`` with ``test_mode``.

The forwarded outputs, one corner loaded, placement parasitics after the tree
(``report_checks`` to the ports)::

    before (isb_core-grt-2's floorplan and flow)       slow      fast
      bc_data hold                                     -1.93     -1.66
      htx_mark setup                                   -1.15     -0.39
      htx_data hold                                    -0.92     -0.27
    io_cells.tcl
      bc_data hold                                     +1.43     +0.26
      htx_mark setup                                   -0.61     -0.29
      htx_data hold                                    -0.35     -0.06
    and htx_clk by -edges
      htx_mark setup                                   -0.28
      htx_data hold                                    -0.06

Global route (``5_1_grt.log``)::

    Metal2          591389        147419           24.93%             0 /  0 /  0
    Metal3          981078        216136           22.03%             0 /  0 /  0
    Metal4         1010946        126060           12.47%             0 /  0 /  0
    Metal5         1152711        116114           10.07%             0 /  0 /  0
    Total          3736124        605729           16.21%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5294757 um

The congestion report is empty, as no edge overflowed; the table above is the
congestion figure of this run. Hold repair at global route finished this time
(1,547 endpoints, no crash).

Detailed route (``5_2_route.log``), eight threads, 17 minutes::

    [INFO DRT-0199]   Number of violations = 18258.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    antennas after detailed routing, round 1: 39 nets
    [INFO GRT-0015] Inserted 55 diodes.
    antennas after detailed routing, round 2: 4 nets
    [INFO GRT-0015] Inserted 8 diodes.

Timing ECO (``5_4_eco.log``), on sign-off's parasitics of the routed
database (sign-off run pre-eco-core, below). The forwarded outputs are set
aside, as in the tree's repair::

    routed, forwarded outputs aside, slow corner: setup WNS -2.488 ns, TNS -34.45 ns, hold WNS -0.141 ns
    routed, forwarded outputs aside, fast corner: setup WNS 3.032 ns, TNS 0.00 ns, hold WNS -0.195 ns
    [INFO RSZ-0038] Inserted 20 buffers in 63 nets.
    [INFO RSZ-0051] Resized 55 instances: 55 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 247 hold buffers.
    eco: 4427 nets to route again, 0 of them for a diagonal joint
    antennas after detailed routing, round 1: 26 nets
    antennas after detailed routing, round 2: 2 nets
    after the ECO, forwarded outputs aside, slow corner: setup WNS 0.008 ns, TNS 0.00 ns, hold WNS 0.193 ns
    after the ECO, forwarded outputs aside, fast corner: setup WNS 5.043 ns, TNS 0.00 ns, hold WNS 0.081 ns

The figures after the ECO come from the flow's own extraction, not sign-off's.
That extraction ran before the database was written, and extract_parasitics
drops the router's minimum-area patches, so the written database lost them:
sign-off's DRC found 40,830 M2.d to M4.d markers (isb_core-signoff-1).
eco.tcl now writes the database first; that change has not been run.
Three ECO attempts failed before this one: the router stopped with DRT-1010
(a diagonal wire) on SRAM-pin nets that it had routed itself, once the
database had been written and read back. Every SRAM net is therefore routed
again in the ECO, and the antenna rounds run in the same session.

Sign-off run pre-eco-core, on the routed database before the ECO (the
database's copy under build/, not committed), found the classes that the ECO
then took on: every final-netlist run of the chip testbench failed its
``scan_out`` check (``scan_out`` followed its chain in functional mode),
setup -2.49 ns at slow on the SPI read mux (64 endpoints), hold -0.19 ns on
scan inputs, 51 capacitance misses, one antenna net and 11,599 unlisted
crossings. LVS passed. The run was stopped during DRC, once the ECO had
replaced its database.

The layout picture ``isb_core-route-3.png`` shows the final database.
