isb_core-grt-11: the eleventh pass to global route
==================================================

``make isb_core-grt`` on the RTL of 31f32da (NUM_EP 8, release 2.0's RTL with
the mends of the link receiver, the scheduler's boundary queue and the
failed-open mark), 4 threads, on the 2.0 GHz machine of 15 cores. The flow
is the tenth pass's (bad3619 and later) apart from the change below.

First route (11a)
-----------------

Synthesis gave 595,216 um2 of logic against the tenth pass's 592,600, and
the outline is the same (die 2944.32 x 2948.40 um). The tree stage ended
about where the tenth pass's did::

    after repair, slow corner: setup WNS -1.659 ns, TNS -32.76 ns, hold WNS -0.243 ns

Global route overflowed the south mouth of the central gap again, in the
south bank channel on both sides of the gap, x 1,200 to 1,700 um and y 600
to 900 um (runs/isb_core-grt-11a-congestion-5.png), 220 after five extra
iterations against the tenth pass's 185. The router cleared it only after 30
iterations, by detours::

    Total          4000250        762173           19.05%             0 /  0 /  0
    global route, slow corner: setup WNS -5.248 ns, TNS -946.40 ns, hold WNS -1.930 ns

The worst setup endpoint is ``u_host_rd.ring_base[11]`` (-5.25 ns), whose
path from ``u_host_rd.grant_head[0]`` through the ring query had +2.73 ns by
placement estimate, and the worst hold endpoint at slow is
``u_ring_mgr.g_context[3].u_context.base[0]`` (-1.85 ns). Demand rose 3.7%
over the tenth pass's 735,309 for 0.4% more logic, which is the detours' own
length. The run was not routed further.

More horizontal tracks (11b)
----------------------------

The mouth's overflow is horizontal only, on Metal3 and Metal5, so those two
layers keep five points less back for detailed routing (Metal3 20%, Metal5
5%, d346656). Routed again in a scratch session on 11a's own tree database
with the same router arguments::

    congestion_picture: 29 records, overflow horizontal 36, vertical 0, peak 8 in a 50 um square
    Total          4169868        718744           17.24%             0 /  0 /  0
    global route, slow corner: setup WNS -0.689 ns, TNS -15.47 ns, hold WNS -0.208 ns

The overflow cleared after 17 iterations, and the worst paths are the contexts' level and READY counts
(``u_ring_mgr.g_context[7].u_context.level[13]``, -0.69 ns), as at the tree.
The forwarded outputs were set aside in that session, as at sign-off.

The pass from the floorplan (11c)
---------------------------------

The placer reads the adjustments too, so the pass ran again from the
floorplan with d346656.
floorplan with d346656. The tree stage and global route::

    after repair, slow corner: setup WNS -1.593 ns, TNS -31.20 ns, hold WNS -0.232 ns
    Total          4169868        722149           17.32%             0 /  0 /  0
    global route, slow corner: setup WNS -1.637 ns, TNS -76.69 ns, hold WNS -0.199 ns
    u_ring_mgr.g_context[4].u_context.ready[13]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   14.15   15.35   -1.20 (VIOLATED)
    u_buffer.g_channel[1].g_bank[2].u_bank.request_wdata[41]$_DFF_P_/D (sg13g2_sdfrbpq_1)    1.82    1.76   -0.06 (VIOLATED)

The overflow was 48 after five iterations, in the same place but thinner
(runs/isb_core-grt-11c-congestion-5.png), and cleared after 17. The slow WNS
of the report is a forwarded output, which sign-off judges against
htx_window.sdc; core_clk's worst is -1.20 ns, a context's READY count, and
its worst hold at slow -0.06 ns, against the tenth pass's -2.25 ns setup at
global route. The run went on to detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - overflow after 5 iterations, cleared after
     - core_clk setup WNS at slow (ns)
     - demand
   * - tenth pass (10g)
     - 185, 23
     - -2.250
     - 735,309
   * - 11a (31f32da)
     - 220, 30
     - -5.248
     - 762,173
   * - 11b (scratch, 11a's tree)
     - 36, 17
     - -0.689
     - 718,744
   * - 11c (d346656)
     - 48, 17
     - -1.20
     - 722,149
   * - 11d (trial, south channel 40 um wider than the north, Metal3 25% and Metal5 10%)
     - 265, 21
     - -2.72
     - 738,579
   * - 11e (trial, south channel 40 um wider than the north, Metal3 20% and Metal5 5%)
     - 367 (348 of it vertical over the west banks), 16
     - -0.47
     - 711,341

A wider south channel (11d, 11e)
--------------------------------

11c's first ECO round could not finish its detailed route, whose violations
stayed in the south channel just west of the gap's mouth (isb_core-eco-11).
The channels were equal (206.58 um each), while the south mouth carries
about half as much again as the north one (isb_core-grt-10). In two trial
build folders on d346656, macros.tcl gave the south channel 20 um more and
the north 20 um less (226.74 and 186.42 um). With the tenth pass's
adjustments (11d) the horizontal overflow stayed in the south mouth and
core_clk read -2.72 ns. With 11c's (11e)::

    channels: south 226.74 um, north 186.42 um
    congestion_picture: 364 records, overflow horizontal 19, vertical 348, peak 14 in a 50 um square
    Total          4170248        711341           17.06%             0 /  0 /  0
    global route, slow corner: setup WNS -1.696 ns, TNS -40.90 ns, hold WNS -0.196 ns
    u_ring_mgr.host_r_next[6]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   14.82   15.30   -0.47 (VIOLATED)

The horizontal overflow in the south mouth fell from 48 to 19 after five
iterations (runs/isb_core-grt-11e-congestion-5.png). A column of vertical
overflow over the west banks at x 1,000 to 1,050 um, also seen in 11d, was
gone after ten iterations (3 left, all cleared after 16). core_clk's worst is
-0.47 ns at global route against 11c's -1.20 ns, and the slow WNS of the
report is again a forwarded output. ``make core-checks``, ``make
scan-sim-place`` and ``make scan-sim-bad`` pass on 11e's placement::

    PASS macros: channels 226.74 and 186.42 um, columns 617.28 um

11e's channels are the flow's from here on (af26b1a). The pass's own build
ran ``make isb_core-grt`` on af26b1a (11f) and gave 11e's figures to the
last digit::

    channels: south 226.74 um, north 186.42 um
    global route, slow corner: setup WNS -1.696 ns, TNS -40.90 ns, hold WNS -0.196 ns
    u_ring_mgr.host_r_next[6]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   14.82   15.30   -0.47 (VIOLATED)
