isb_core-signoff-10, isb_chip-signoff-10: the tenth pass
========================================================

The tenth pass (NUM_EP 8, RTL of bd80040) with its seven ECO rounds
(runs/isb_core-eco-10.rst), the last with the htx cell sizes chosen again for
it (flow/isb_core/htx_trim.tcl, commit 3bd06eb;
runs/isb_core-htx-structures.rst), then isb_core-final with the fillers beside
the keep-out cut (flow/isb_core/keepout_fillers.tcl) and ``make
isb_core-views``, built in the main checkout at 3bd06eb.

isb_core-signoff-10
-------------------

``signoff run signoff/isb_core.toml --record`` (signoff 1.6d), 43 min, at
3bd06eb::

    PASS  slack        39 of 39 items passed, 356 s
    PASS  clocks       28 of 28 items passed, 513 s
    PASS  mutants      2 of 2 items passed, 859 s
    PASS  ir           2 of 2 items passed, 1342 s
    PASS  lvs          10 of 10 items passed, 1484 s
    PASS  drc          3 of 3 items passed, 1567 s
    PASS  routing      5 of 5 items passed, 2558 s
    SIGNOFF PASS isb_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its items, as the run gives them:

* setup/func/slow: +0.081849 ns, ``u_scheduler.compare_ep[0]`` to
  ``u_scheduler.jitter_set[0]``.
* htx window per edge (htx_window.sdc) at slow: output_setup +0.061966 ns
  (htx_mark[3]), output_hold +0.045841 ns (htx_mark[0]); typical +0.13201 /
  +0.11848 ns; fast +0.1585 / +0.14251 ns.
* hold +0.1551 ns at slow, +0.070116 ns at fast; shift setup +0.70912 ns
  at slow.
* port skew of core_clk 0.45446 ns against 0.5 ns, of hclk 0.53572 ns
  against 0.6 ns; worst slew an SRAM data input at 0.5128 ns against
  0.5952 ns; clock pin slew 91.5 ps at typical against 150 ps.
* IR VSS 0.894 %, VDD 0.12558 %; power 41.84 mW (workload, typical).
* mutants 28 of 30 (one more proved equivalent, one set aside) and 20 of 20;
  lines 99.42 %, branches 99.417 %.
* LVS compared 345,841 instances, 53,720 nets and 74 ports; DRC ran 590
  rules; routing 0 of 53,548 nets open, 0 violations; gate-level simulation
  of all twelve runs on the synthesized and the final netlist.

The picture is runs/isb_core-signoff-10.png (``make
isb_core-final-picture``).
