isb_core-south-trunk: core_clk's trunk to the south channel
===========================================================

In the sixth pass the south channel's register tree was the late one, and it
launched the worst setup paths (runs/isb_core-signoff-5.rst). Its latency by
region, at the slow corner, from ``scripts/region_latency.tcl`` (global-route
estimate on ``5_1_grt.odb``, or sign-off's slow parasitics of the routed
``5_3_fillcell.odb``)::

    sixth pass, global route           sixth pass, routed (sign-off's SPEF)
    region east    2264  2.816 to 3.259 ns    2.961 to 3.375 ns
    region gated   1732  2.730 to 3.665 ns    2.859 to 4.294 ns
    region north    255  2.702 to 2.866 ns    3.080 to 3.259 ns
    region south    254  3.340 to 3.642 ns    3.852 to 4.186 ns
    region west    1444  2.735 to 2.912 ns    2.899 to 3.083 ns

So the estimate at global route already had the south channel 0.4 to 0.5 ns
late. The figure of runs/isb_core-cts-regions.rst (2.19 to 2.68 ns for all
of core_clk's registers) came from an analysis script that did not load the
platform's wire resistance and capacitance; ``scripts/region_latency.tcl``
loads them.
The cause is the route of core_clk's top tree to the south buffer: from the
north channel round the east column's edge (repeaters at x 2319 from y 1780
down to 1217) and back west along the south channel, about 2.9 mm.

Fix (clock_regions.tcl and cts.tcl): an sg13g2_buf_16 in the north channel
at the middle of the central gap (1472.0, 2111.4) drives one net straight
down the gap between the middle rows to the south buffer, moved to the top
of the south channel (1472.0, 836.6), about 1.27 mm. The gap between the
middle rows has no rows, so the trunk has no repeater. Its net is left out
of tree building (``-skip_nets``, with the htx spine's) and of clock-net
repair: while ``repair_clock_nets`` runs, the south buffer is cut from the
trunk and its tree is repaired as a clock of its own. A first trial with
four segments put three repeaters in the gap, and the tree stage's placement
check refused them (DPL-0004, no row there).

Global route of the seventh pass (isb_core-grt-7, same placement as the
sixth), overflow 0 on every layer::

    global route, slow corner: setup WNS -1.573 ns, TNS -39.55 ns, hold WNS -0.375 ns
    region east    2264 registers, latency 2.833 to 3.276 ns
    region gated   1732 registers, latency 2.729 to 3.579 ns
    region north    255 registers, latency 2.711 to 2.875 ns
    region south    254 registers, latency 2.429 to 2.719 ns
    region west    1444 registers, latency 2.738 to 2.914 ns

(the stage's WNS line includes the forwarded outputs; TNS -46.94 ns in the
sixth pass). core_clk's own worst endpoint went from -0.56 ns (TNS -16.21 ns)
to -0.60 ns (TNS -8.81 ns), and the worst paths are now logic in the west
column (``u_ring_mgr.host_in_reset`` and ``u_scheduler.gr_ep[0]`` to the
contexts' ready counts, -0.60 to -0.21 ns), not the south channel's launch
(its worst, ``u_buffer.g_channel[1].w_bank[0]`` to ``s_port_wdata[2]``,
-0.23 ns). The south channel is now 0.1 to 0.3 ns early by estimate; the
balancer does not see through the skipped trunk net.

Routed (isb_core-route-7, 8 threads, 0 violations), the ECO's first report
on sign-off's parasitics of the routed database::

    routed, forwarded outputs aside, slow corner: setup WNS -0.829 ns, TNS -43.92 ns, hold WNS -0.580 ns

against -1.551 ns and TNS -64.26 ns in the sixth pass at the same point
(isb_core-eco-6).
