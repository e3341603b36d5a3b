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

isb_chip-signoff-10
-------------------

``signoff run signoff/isb_chip.toml --record`` (signoff 1.6d), after
isb_core-signoff-10, on the chip's layout with the new ``isb_core`` inside
(``make isb_chip-gds`` at 3bd06eb), 62 min::

    PASS  slack        24 of 24 items passed, 89 s
    PASS  ir           2 of 2 items passed, 1192 s
    PASS  lvs          25 of 25 items passed, 1240 s
    PASS  mutants      2 of 2 items passed, 1449 s
    PASS  drc          3 of 3 items passed, 3333 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS isb_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

* htx window at the chip pins through isb_core's timing view: output_setup
  +0.006992 ns (htx_mark[3]) and output_hold +0.018915 ns (htx_data[0]) at
  slow; +0.089506 / +0.096205 ns at typical; +0.17286 / +0.10016 ns at fast
  (the fast hold item is bc_data[1]).
* levels: build/signoff/isb_core/report.json says PASS.
* DRC ran 863 KLayout rules with the extra rules and density (3,333 s),
  isb_core a black box on isb_core-signoff-10's passing run; LVS compared 446
  instances, 148 nets and 76 ports; IR VDD 0.47875 %, VSS 0.3675 %; power
  90.0 mW, 48.17 mW of it in the pads; mutants 29 of 30 and 17 of 20; lines
  99.42 %, branches 99.417 %.

Project checks on the two runs
------------------------------

* ``make flat-timing``: func slow, func fast, shift slow and shift fast PASS.
  At slow ``PASS htx window rise ... setup slack 0.076 (htx_mark[3]), hold
  slack 0.106 (htx_data[15])`` and ``PASS htx window fall ... setup slack 0.084
  (htx_mark[3]), hold slack 0.099 (htx_data[9])``. The worst setup at slow,
  0.076 ns, is that htx window item; the worst core_clk path ends at
  u_core/u_scheduler.jitter_set[0] with 0.08 ns. Hold at fast 0.070 ns.
* ``make bank-report``: runs/isb_core-banks.csv and the table in the plan's
  verification section, regenerated from these runs.
* ``make utilization``: ``PASS utilization: 53.46% (target 53 +/- 3%)``,
  57.96 % placed (53,885 cells).
* ``make ir-levels``: ``drop/VDD: 0.126 % + 0.479 % = 0.604 %``, ``drop/VSS:
  0.894 % + 0.367 % = 1.262 %``, ``IR drop across levels: PASS``.
* ``make scan-sim`` on isb_core-signoff-10: ``SCAN PASS timing checks: 131294
  limits in 45404 monitors, no violation`` at slow (2,942 s) and at fast
  (3,103 s), chains of 1,791, 1,792, 1,791 and 1,792 registers.
* ``make antenna-gds`` on the chip's GDS: ``antenna: 4 nets over the rule, 0
  failing``, all four inside isb_core at Ant.b ratios 200.1 to 200.6 against
  200, within the 220 allowed.
* ``make keepout-gds`` on the chip's GDS: ``PASS keep-out x 3002.88 to
  3302.88 um, y 378.00 to 678.00 um in isb_chip: shapes inside: 0, on 0 of 57
  layers``.
* ``make project-checks-bad``: every bad input fails as it must.
* ``make views``: the eighteen files of build/views.
