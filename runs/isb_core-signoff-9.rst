isb_core-signoff-9, isb_chip-signoff-9: the ninth pass, the htx window
=======================================================================

The eighth pass's database (stages up to isb_core-eco4, commit 85f2e8c, kept
by their stamps) with two more last rounds for the htx DDR cells, stages
isb_core-eco5 (structure 4, commits 1dce2a0 and 2ec6005) and isb_core-eco6
(cell sizes, commit c570fda), built in the main checkout. Why and how the
window was taken apart edge by edge, the estimates and each round's own
figures are in runs/isb_core-htx-structures.rst. The partition's window is now
the one that the chip's pads leave it on each edge
(flow/isb_core/htx_window.sdc, read by sign-off after func.sdc; commit
0360635).

isb_core-eco5 ran before signoff/isb_core.toml named htx_window.sdc, and
isb_core-eco6 ran with that file set back to its earlier content in the
working tree for the length of the make run (``make isb_core-views`` and
``make isb_chip-gds``), then restored. isb_core-eco-parasitics lists the file
among its inputs, so ``make`` at a later commit runs the ECO rounds again from
that stage (about three and a half hours on this machine); that stage runs
only the parasitics check, which the change of the func mode's SDC list does
not enter, but the rerun has not been made.

From the rounds' logs (forwarded outputs aside)::

    isb_core-eco5
    htx_eco: 21 DDR cells on sg13g2_xnor2_1, sg13g2_inv_2 and sg13g2_buf_8, registers sg13g2_sdfrbpq_2
    htx_structure4: u_htx_ddr.u_clk.rise_q$_DFF_PN0_ clocked from htx_spine_htx_clk_repeater_net through two sg13g2_inv_2
    htx_structure4: u_htx_ddr.u_clk.fall_q$_DFF_NN0_ clocked from htx_spine_htx_clk_fall_net through two sg13g2_inv_2
    eco_htx: 0 hold endpoints violated after the edits
    eco: 109 cells new or changed
    eco: 240 nets to route again
    eco: antennas after detailed routing, round 2: 0 nets
    after the last ECO, forwarded outputs aside: 0 setup and 0 hold endpoints violated, 0 slew and 0 capacitance violations
    isb_core-eco6
    htx_trim: 38 cells resized
    eco_edit: 0 hold endpoints violated after the edits
    eco: 37 cells new or changed
    eco: 60 nets to route again
    eco: antennas after detailed routing, round 2: 0 nets
    after the last ECO, forwarded outputs aside, slow corner: setup WNS 0.043 ns, TNS 0.00 ns, hold WNS 0.240 ns
    after the last ECO, forwarded outputs aside, fast corner: setup WNS 5.134 ns, TNS 0.00 ns, hold WNS 0.071 ns

isb_core-signoff-9
------------------

``signoff run signoff/isb_core.toml --record`` (signoff 1.6d), 40 min::

    PASS  slack        39 of 39 items passed, 236 s
    PASS  clocks       28 of 28 items passed, 342 s
    PASS  sdc          25 of 25 items passed, 342 s
    PASS  lvs          10 of 10 items passed, 1164 s
    PASS  drc          3 of 3 items passed, 1798 s
    SIGNOFF PASS isb_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its items, as the run gives them:

* setup/func/slow: +0.042956 ns, ``u_buffer.g_channel[1].w_valid`` to
  ``u_buffer.s_port_wdata[2]`` (as in isb_core-signoff-8).
* htx window at slow: output_setup +0.087873 ns (htx_data[6]), output_hold
  +0.050006 ns (htx_mark[2]); typical +0.13827 / +0.11309 ns; fast +0.15924 /
  +0.14104 ns.
* hold at fast +0.070889 ns in both modes; spi_miso in shift +0.072216 ns.
* port skew of core_clk 0.46047 ns against 0.5 ns; worst slew an SRAM data
  input at 0.5119 ns against 0.5952 ns; clock pin slew 69.8 ps at typical.
* IR VSS 0.51767 %, VDD 0.16875 %; power 41.46 mW (workload, typical).
* mutants 29 of 30 and 19 of 20; lines 99.805 %, branches 99.803 %.
* LVS compared 343,043 instances and 50,622 nets; DRC ran 590 rules; routing
  0 of 50,383 nets open, 0 violations; gate-level simulation of all twelve
  runs on the synthesized and the final netlist.

The picture is runs/isb_core-signoff-9.png (``make isb_core-final-picture``):
the layout is that of the eighth pass but for 25 new and 38 resized cells at
the east and north edges.

isb_chip-signoff-9
------------------

``signoff run signoff/isb_chip.toml --record`` (signoff 1.6d), after
isb_core-signoff-9, on the chip's unchanged layout with the new ``isb_core``
inside (``make isb_chip-gds``), 52 min::

    PASS  slack        24 of 24 items passed, 103 s
    PASS  lvs          25 of 25 items passed, 1233 s
    PASS  mutants      2 of 2 items passed, 1488 s
    SIGNOFF PASS isb_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

* htx window at the chip pins through isb_core's timing view: output_setup
  +0.016618 ns (htx_data[12]) and output_hold +0.010685 ns (htx_mark[3]) at
  slow; +0.092438 / +0.086602 ns at typical; +0.170841 / +0.15972 ns at fast.
* spi_miso in shift +0.076387 ns at slow.
* levels: build/signoff/isb_core-signoff-9/report.json says PASS.
* DRC ran 863 rules with the extra rules and density (2,959 s); LVS compared
  446 instances and 148 nets; IR VDD 0.4745 %, VSS 0.36425 %; power 90.12 mW,
  48.66 mW of it in the pads; mutants 29 of 30 and 18 of 20; lines and
  branches 99.8 %.

Project checks on the two runs
------------------------------

* ``make flat-timing``: func slow, func fast, shift slow and shift fast PASS.
  At slow ``PASS htx window rise ... setup slack 0.092 (htx_mark[1]), hold
  slack 0.093 (htx_mark[2])`` and ``PASS htx window fall ... setup slack 0.099
  (htx_mark[0]), hold slack 0.098 (htx_mark[2])``.
* ``make bank-report``: the same eight rows as runs/isb_core-banks.csv.
* ``make utilization``: ``PASS utilization: 53.00% (target 53 +/- 3%)``,
  57.47 % placed.
* ``make ir-levels``: ``drop/VDD: 0.169 % + 0.474 % = 0.643 %``, ``drop/VSS:
  0.518 % + 0.364 % = 0.882 %``, ``IR drop across levels: PASS``.
* ``make scan-sim`` on isb_core-signoff-9: ``SCAN PASS timing checks: 125188
  limits in 43250 monitors, no violation`` at slow and at fast, all four
  chains.
* ``make views``: the eighteen files of build/views.

These make targets ran with ``-o isb_core-final`` (scan simulation) and ``-o
isb_core-views -o isb_chip-gds`` (views) at commits after 0360635, so that
make did not run the ECO rounds again for the sign-off configuration's
change (see above); the flow stages themselves had run before it.
