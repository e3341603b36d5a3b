isb_core-eco-3: the ECO routed to the end on the current RTL
=============================================================

``make isb_core-eco`` and ``make isb_core-views`` at commit 8c6094b, from the
routed database of isb_core-route-5 (``5_3_fillcell.odb``, unchanged). The
ECO's repair, route and extraction ran in 47 minutes on 8 threads. Setup at
slow came out at -3.046 ns by the ECO's own extraction, so the repair that it
made on estimates did not hold once routed.

Why the fourth pass's incremental route did not end
---------------------------------------------------

Two causes were found in the router's behaviour and the ECO's legalization.

* With overflow left after the dirty nets, ``global_route -end_incremental``
  collects every net that crosses a congested cell, destroys its detailed
  wires and routes the set again, up to 31 times, each round on a larger set.
  The fourth pass's 83 minutes went there. The overflow is now left to the
  detailed router (``-allow_congestion``) and reported.
* Legalization moved cells that the ECO had not touched, so 13,500 nets were
  dirty. Every cell that stood before the repair with its master unchanged is
  now locked while the ECO legalizes, and only added and resized cells move.

The guides that the antenna repair writes afterwards carry the congestion
mark, and the detailed router then refuses them (``DRT-0352 Input route guides
are congested``, the first try of this run). They are written again unmarked
before each antenna round.

From the ECO's log (``5_4_eco.log``)::

    eco: legalization moved 675 cells (46081 locked), 450 of them over 50 um, farthest 675.0 um
    eco: legalization moved 110 cells (45984 locked), 0 of them over 50 um, farthest 30.2 um
    eco: legalization moved 620 cells (45984 locked), 9 of them over 50 um, farthest 169.0 um
    eco: 8145 nets to route again, 0 of them for a diagonal joint
    [INFO GRT-0009] rerouting 2670 nets.
    Total          3113073        198218            6.37%             2 /  2 / 49
    [INFO DRT-0199]   Number of violations = 0.
    eco: antennas after detailed routing, round 1: 121 nets
    [INFO GRT-0015] Inserted 235 diodes.
    eco: antennas after detailed routing, round 2: 6 nets
    [INFO GRT-0015] Inserted 22 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    eco: 265594 decap cells in the fill

The incremental route took about a minute, and each detailed route 15 to 24
minutes. The last fill now takes ``sg13g2_decap_8`` and ``sg13g2_decap_4``
first, for the Activ density that the chip's density deck found short inside
isb_core (AFil.g2), and the router saw them.

Timing
------

.. list-table:: worst slack (ns), forwarded outputs aside, both corners in one session
   :header-rows: 1

   * - step
     - setup, slow
     - hold, fast
     - endpoints (setup / hold)
   * - routed, sign-off's parasitics
     - -2.473
     - -0.233
     - 375 / 249
   * - after slew, capacitance and fanout repair (estimates)
     - -1.142
     - -0.233
     - 189 / 89
   * - after setup repair (estimates)
     - +0.248
     - -0.233
     - 0 / 89
   * - after hold repair (estimates)
     - +0.248
     - +0.100
     - 0 / 0
   * - routed again, the ECO's extraction
     - -3.046
     - -0.039
     - 114 / 23

The worst path after the ECO (slow, the ECO's own SPEF of ``5_4_eco.odb``)
runs from ``u_regs.read_addr[0]`` to ``u_regs.local_word[16]`` through three
repeater nets that repair_design made::

    wire39308/X  0.794 pF  slew 2.136  wire 1.123 ns  to wire36872 (1,248 um away)
    wire38963/X  0.482 pF  slew 0.949  wire 0.484 ns
    wire38941/X  0.935 pF  slew 2.898  wire 1.535 ns  to wire30437 (1,141 um away)

Slew repair put its buffers along straight lines over the SRAM banks and the
blocked part of the central gap, and the first legalization moved 450 of them
by more than 50 um, up to 675 um. The ECO then estimated again only the clock
nets of moved registers, so setup repair judged those repeater nets where the
buffers had been, not where they stood. The fix is to estimate every net of a
moved cell after each legalization (trial isb_core-eco-4, in its own folder).

htx window on this database (sign-off's parasitics, one corner a session,
worst of htx_data and htx_mark against htx_clk)::

    slow  setup rise +0.024  hold rise -0.047  setup fall -0.015  hold fall -0.077 (htx_mark[0])
    typ   setup rise +0.092  hold rise +0.039  setup fall +0.058  hold fall +0.026
    fast  setup rise +0.128  hold rise +0.096  setup fall +0.110  hold fall +0.091

Not run or not met
------------------

* Setup misses by 3.046 ns at slow and hold by 0.039 ns at fast by the ECO's
  extraction; sign-off's figures are in isb_core-signoff-3.
* The ECO's final report times both corners in one session, so its fast
  figures are not sign-off's.
