isb_core-eco-11: the first ECO round of the eleventh pass, on 11c's route
=========================================================================

``make isb_core-eco`` on the routed database of isb_core-route-11 (11c's
floorplan, d346656), 8 threads, with sign-off's extraction of that database.
The round did not finish, and the pass goes back to the floorplan with a
wider south channel (isb_core-grt-11, 11e).

First try: GRT-0703 in setup repair
-----------------------------------

The first setup repair brought the slow corner from -1.767 ns to -0.038 ns by
estimate, with two buffers removed, and then stopped::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 389 GRT-0703

Removing a buffer merges its two nets' global routes, and with the
incremental route open the merged route did not reach a pin. The setup
repairs of eco.tcl now skip buffer removal (9d03761).

Second try: detailed routing does not converge
----------------------------------------------

Without buffer removal the repairs ended, by estimate, at::

    after hold repair, slow corner: setup WNS 0.303 ns, TNS 0.00 ns, hold WNS 0.141 ns
    after hold repair, fast corner: setup WNS 5.041 ns, TNS 0.00 ns, hold WNS 0.100 ns
    eco: 7764 nets to route again, 0 of them for a diagonal joint

The incremental global route of those nets left far more overflow than the
tenth pass's first round did::

    Metal3          878913         73164            8.32%             6 /  0 / 617
    Metal5         1261968         57661            4.57%             4 /  0 / 321
    Total          3450418        249681            7.24%            12 /  4 / 1241

(the tenth pass: 42 in all). Detailed routing fell from 27,541 violations to
181 in four iterations and then stayed between 90 and 138 up to the 27th, when
the run was stopped. The round was run again with the router's reports every
five iterations (e59df90), and repeated the same counts (27,541, 3,035, 2,383,
181, 138 ... 94 at the 16th). Its report after 15 iterations holds 94
violations, nearly all shorts and spacing on Metal4 and Metal5, and all in the
south channel just west of the central gap, on the two banks' pin edges::

    violation type: Short
    	srcs: net:net24837 net:VDD
    	bbox = (1270.9400, 854.5550) - (1271.1400, 861.1450) on Layer Metal4
    violation type: Short
    	srcs: net:_19654_ net:VDD
    	bbox = (1249.3400, 621.4550) - (1249.5400, 628.0450) on Layer Metal4

.. list-table::
   :header-rows: 1

   * - 50 um square (lower left, um)
     - violations
   * - 1300, 850
     - 12
   * - 1250, 850 and 1250, 900
     - 10 each
   * - 1250, 600
     - 10
   * - 1300, 600
     - 9
   * - 1200, 850
     - 9

The nets in them are mostly long repeater nets that cross the mouth, among
them new ones of this round (net31815 from (1215.8, 820.3) to (2331.4,
1013.0), net28153 from (636.5, 827.8) to (1202.9, 793.8)), pushed onto the
banks' edges, where the SRAMs' supply pins stand on Metal4. In the routed
database before the round, Metal3 and Metal5 each carry about 300 wires
across the gap's centre line in the 206.58 um channel (about 490 tracks a
layer), so the shortage lies at the mouth's west corner rather than along
the whole channel. A wider south channel (11e) gives the mouth more tracks
and the global route there more room.

Not done
--------

No ECO round of the eleventh pass has finished, so there is no routed,
repaired database of it, no sign-off run and no timing view. The second to
seventh rounds, including the htx sizes of htx_trim.tcl, which were chosen
for the tenth pass, have not run.
