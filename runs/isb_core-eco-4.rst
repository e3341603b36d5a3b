isb_core-eco-4: detailed route and ECO of the fifth pass
=========================================================

``make isb_core-views`` at commit 8a75e7f on the global route of
isb_core-grt-5: detailed route (8 threads), the final stages once for
sign-off's parasitics (``signoff run --only parasitics``), the ECO on them
(8 threads), the final stages, the GDS and the views. Detailed route took
about 24 minutes with its two antenna rounds, the ECO 88 minutes (of its
120-minute limit), of which the two antenna rounds took about 30.

Detailed route::

    [INFO DRT-0199]   Number of violations = 0.
    detailed route: 172 dont_touch nets open to antenna repair
    antennas after detailed routing, round 1: 67 nets
    antennas after detailed routing, round 2: 6 nets
    detailed route: 172 nets dont_touch again

ECO, from its log (the tool's and the script's lines)::

    routed, forwarded outputs aside, slow corner: setup WNS -1.312 ns, TNS -87.63 ns, hold WNS -0.301 ns
    routed, forwarded outputs aside, fast corner: setup WNS 5.110 ns, TNS 0.00 ns, hold WNS -0.295 ns
    routed, forwarded outputs aside: 163 setup and 286 hold endpoints violated, 15 slew, 1 capacitance and 1 fanout violations, 0 loaded nets without parasitics
    eco: legalization moved 659 cells (46426 locked), 417 of them over 50 um, farthest 676.2 um
    after the first slew, capacitance and fanout repair: 126 setup and 314 hold endpoints violated, 5 slew, 933 capacitance and 1 fanout violations, 0 loaded nets without parasitics
    eco: legalization moved 798 cells (46426 locked), 353 of them over 50 um, farthest 463.0 um
    after slew, capacitance and fanout repair: 146 setup and 312 hold endpoints violated, 0 slew, 0 capacitance and 1 fanout violations, 0 loaded nets without parasitics
    after the first setup repair, slow corner: setup WNS 0.159 ns, TNS 0.00 ns, hold WNS -0.366 ns
    after setup repair, slow corner: setup WNS 0.139 ns, TNS 0.00 ns, hold WNS -0.366 ns
    after hold repair, slow corner: setup WNS 0.130 ns, TNS 0.00 ns, hold WNS 0.145 ns
    after hold repair, fast corner: setup WNS 5.110 ns, TNS 0.00 ns, hold WNS 0.100 ns
    eco: 9015 nets to route again, 0 of them for a diagonal joint
    Total          3131278        196910            6.29%             0 /  0 /  0
    eco: 176 supply pins of dont_touch cells connected
    eco: antennas after detailed routing, round 1: 111 nets
    eco: antennas after detailed routing, round 2: 9 nets
    [INFO ANT-0001] Found 0 pin violations.
    eco: 264300 decap cells in the fill
    after the ECO, forwarded outputs aside, slow corner: setup WNS -3.131 ns, TNS -119.60 ns, hold WNS 0.165 ns
    after the ECO, forwarded outputs aside, fast corner: setup WNS 4.253 ns, TNS 0.00 ns, hold WNS 0.025 ns
    after the ECO, forwarded outputs aside: 166 setup and 0 hold endpoints violated, 18 slew, 3 capacitance and 1 fanout violations, 0 loaded nets without parasitics

The routed block before the ECO was at -1.312 ns (the fourth pass: -2.473 ns),
and the second slew repair after legalization cleared the 933 load misses
that the moved buffers left. The re-estimate of moved cells' nets (7c5a29b)
did not close the gap between estimate and route, though: +0.130 ns by
estimate became -3.131 ns routed.

Cause, read on the ECO's database with its slow-corner extraction
(``report_checks`` and the nets' pins and guides in the database): the worst
path, ``u_scheduler.gr_ep[0]`` to ``u_host_rd.grant_entry[4][1]``, runs
through two of slew repair's repeater nets whose wire alone takes about
1.9 ns each:

=============  =====================  ================  =========  ========
net            pins                   pin distance      guides     load
=============  =====================  ================  =========  ========
net23928       wire23929/X (2344.3,   914 um            121        0.879 pF
               1748.3) to wire23928/A
               (1796.7, 2114.7)
net17323       wire17324/X (1419.4,   485 um            131        1.046 pF
               2137.5) to wire23251/A
               (1901.1, 2134.0)
=============  =====================  ================  =========  ========

Both have a repeater that legalization moved from over a bank into the
horizontal channel between two bank rows. The banks block Metal1 to Metal4
and Metal5 runs horizontally, so from a channel a wire turns vertical only at
the ends of the bank rows or in the gap between the columns, and the
incremental global route takes it there and back (over 100 guides for two
pins). An estimate from placement sees 485 to 914 um. The slew misses
(4.61 ns at ``wire23580/A``) and load misses (0.95 pF) are on nets of the
same kind.

What the next pass needs: repeaters of repair kept out of the channels between
bank rows (legalized into the logic columns, where the estimate holds), or
each step's nets estimated from the incremental global route's guides before
the detailed route. Not run in this pass.
